#!/usr/bin/env python3
"""Copy the RTL with one deliberate fault in the tiles' clock gating."""

import argparse
import pathlib
import re
import shutil
import sys

SCHEDULER = "rtl/top/cell_scheduler.sv"
TOP = "rtl/top/baffin_doa.sv"
RECEIVER = "rtl/top/snapshot_receiver.sv"

WAKE = "assign wake = wave_allocate | (waves_queued != 7'd0) | (drain != DRAIN_BITS'(0));"

# The allocation and the queue count reach the decision ten cycles late
LATE_WAKE = """logic [SLOT_CYCLES-1:0] wave_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_seen <= '0;
    end else begin
      wave_seen <= {wave_seen[SLOT_CYCLES-2:0], wave_allocate | (waves_queued != 7'd0)};
    end
  end

  assign wake = wave_seen[SLOT_CYCLES-1] | (drain != DRAIN_BITS'(0));"""

# Assertions of both kinds, each up to its first semicolon
ASSERTION = re.compile(r"\w+\s*:\s*assert\s+property\b[^;]*;|\bassert\s*\([^;]*;")

# name: (what, [(file, text, replacement)])
FAULTS = {
    "drain_short": ("TILE_DRAIN ten cycles less", [
        (SCHEDULER, "localparam int TILE_DRAIN = 8 * ROW_DELAY + 4;",
         "localparam int TILE_DRAIN = 8 * ROW_DELAY + 4 - SLOT_CYCLES;")]),
    "lead_short": ("allocation and queue seen one slot late", [
        (SCHEDULER, WAKE, LATE_WAKE)]),
    "enable_stuck": ("tile 0's enable register tied to 1", [
        (TOP, "tile0_clock_enable <= tiles_awake;", "tile0_clock_enable <= 1'b1;")]),
    "test_enable_stuck": ("tile 2's gate test enable tied to 1", [
        (TOP, ".GATE(tile2_clock_enable),\n    .SCE (test_mode),", ".GATE(tile2_clock_enable),\n    .SCE (1'b1),")]),
    "drain_bit_stuck": ("drain bit 2 stuck at 0", [
        (SCHEDULER, "drain <= DRAIN_BITS'(TILE_DRAIN);", "drain <= DRAIN_BITS'(TILE_DRAIN) & ~DRAIN_BITS'(4);"),
        (SCHEDULER, "drain <= drain - DRAIN_BITS'(1);", "drain <= (drain - DRAIN_BITS'(1)) & ~DRAIN_BITS'(4);")]),
    "drain_bit_high": ("drain bit 5 stuck at 1", [
        (SCHEDULER, "drain <= DRAIN_BITS'(TILE_DRAIN);", "drain <= DRAIN_BITS'(TILE_DRAIN) | DRAIN_BITS'(32);"),
        (SCHEDULER, "drain <= drain - DRAIN_BITS'(1);", "drain <= (drain - DRAIN_BITS'(1)) | DRAIN_BITS'(32);")]),
    "drain_long": ("TILE_DRAIN ten cycles more", [
        (SCHEDULER, "localparam int TILE_DRAIN = 8 * ROW_DELAY + 4;",
         "localparam int TILE_DRAIN = 8 * ROW_DELAY + 4 + SLOT_CYCLES;")]),
    "settle_short": ("no settle after reset", [
        (SCHEDULER, "localparam int TILE_SETTLE = SLOT_CYCLES;", "localparam int TILE_SETTLE = 0;")]),
    "decision_phase": ("decision taken in cycle 7", [
        (SCHEDULER, ".enable   ((phase == 4'(SLOT_CYCLES - 2)) | resetting),",
         ".enable   ((phase == 4'(SLOT_CYCLES - 3)) | resetting),")]),
    "configuration_wakes": ("configuration packets wake the tiles", [
        (RECEIVER, "assign wave_allocate   = tag_allocate & (push_tag_value[8:7] != PACKET_CONFIGURATION[1:0]);",
         "assign wave_allocate   = tag_allocate;")]),
    "readout_sleeps": ("readouts do not wake the tiles", [
        (RECEIVER, "assign wave_allocate   = tag_allocate & (push_tag_value[8:7] != PACKET_CONFIGURATION[1:0]);",
         "assign wave_allocate   = tag_allocate & (push_tag_value[8:7] == PACKET_SNAPSHOT[1:0]);")]),
    "queue_ignored": ("queued waves do not hold the gates", [
        (SCHEDULER, WAKE, "assign wake = wave_allocate | (drain != DRAIN_BITS'(0));")]),
    "queue_bit_stuck": ("queue count bit 0 stuck at 0", [
        (SCHEDULER, WAKE, "assign wake = wave_allocate | ((waves_queued & 7'h7e) != 7'd0) | (drain != DRAIN_BITS'(0));")]),
    "enable_reset_lost": ("tile 3's enable register loses its reset", [
        (TOP, "      tile3_clock_enable <= 1'b1;\n    end else begin\n      tile3_clock_enable <= tiles_awake;",
         "      tile3_clock_enable <= tiles_awake;\n    end else begin\n      tile3_clock_enable <= tiles_awake;")]),
    "awake_reset_low": ("tiles_awake reset to 0", [
        (SCHEDULER, "      tiles_awake <= 1'b1;", "      tiles_awake <= 1'b0;")]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("out", type=pathlib.Path, help="folder that receives rtl/")
    parser.add_argument("--source", type=pathlib.Path, default=pathlib.Path("."))
    arguments = parser.parse_args()

    what, edits = FAULTS[arguments.fault]
    shutil.rmtree(arguments.out / "rtl", ignore_errors=True)
    shutil.copytree(arguments.source / "rtl", arguments.out / "rtl")
    for name, text, replacement in edits:
        path = arguments.out / name
        source = path.read_text()
        if source.count(text) != 1:
            print(f"{arguments.fault}: the text to change is not found once in {name}")
            return 1
        path.write_text(source.replace(text, replacement))
    # The copy runs without the RTL's own assertions, as a mutant does at
    # sign-off, so that only the bench and its checks can catch the fault.
    removed = 0
    for path in sorted((arguments.out / "rtl").rglob("*.sv")):
        source, count = ASSERTION.subn("", path.read_text())
        path.write_text(source)
        removed += count
    print(f"{arguments.fault}: {what} ({removed} assertions removed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
