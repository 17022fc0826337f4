// Runs the power harness and writes the activity up to each end of its window
#include "Vpower_harness.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <memory>
#include <string>

namespace {
int pending_edge = -1;
}

extern "C" void power_window(int open) { pending_edge = open; }

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    std::string prefix = context->commandArgsPlusMatch("saif_prefix=");
    if (prefix.empty()) {
        std::fprintf(stderr, "ERROR: +saif_prefix=PATH is needed\n");
        return 1;
    }
    prefix = prefix.substr(std::string("+saif_prefix=").size());

    auto top = std::make_unique<Vpower_harness>(context.get());

    // The SAIF writer counts every file from time zero, so the window is the
    // difference of a file closed at its start and one closed at its end.
    auto before = std::make_unique<VerilatedSaifC>();
    auto through = std::make_unique<VerilatedSaifC>();
    top->trace(before.get(), 99);
    top->trace(through.get(), 99);
    before->open((prefix + "_before.saif").c_str());
    through->open((prefix + "_through.saif").c_str());
    bool before_open = true;
    bool through_open = true;

    while (!context->gotFinish()) {
        top->eval();
        if (before_open) before->dump(context->time());
        if (through_open) through->dump(context->time());
        if (pending_edge == 1 && before_open) {
            before->close();
            before_open = false;
        }
        if (pending_edge == 0 && through_open) {
            through->close();
            through_open = false;
        }
        pending_edge = -1;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    if (before_open || through_open) {
        std::fprintf(stderr, "ERROR: the run ended before the power window closed\n");
        return 1;
    }
    return 0;
}
