# Views of the top for integration

.PHONY: handoff
HANDOFF_DIR := build/handoff

handoff: $(HANDOFF_DIR)/baffin_doa.gds $(HANDOFF_DIR)/baffin_doa_fast.lib $(HANDOFF_DIR)/baffin_doa.lef

# The abstract with a lane from the edge to each signal pin, checked pin by pin
$(HANDOFF_DIR)/baffin_doa.lef: $(HANDOFF_DIR)/baffin_doa_slow.lib flow/common/abstract_lanes.py \
        verify/abstract/check_abstract.py
	$(PYTHON) flow/common/abstract_lanes.py $(HANDOFF_DIR)/baffin_doa_written.lef $@.new --margin $(ABSTRACT_LANE_MARGIN)
	$(PYTHON) verify/abstract/check_abstract.py --tech $(TOP_TECH_LEF) $@.new
	mv $@.new $@

$(HANDOFF_DIR)/baffin_doa.sdc: $(TOP_SDC)
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/baffin_doa_slow.lib: $(TOP_BUILD)/6_final.odb $(HANDOFF_DIR)/baffin_doa.sdc $(TOP_FLOW)/handoff.tcl
	HANDOFF_CORNER=slow HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_DIR)/baffin_doa.sdc RCX_RULES=$(TOP_RCX_RULES) \
	    $(call top_stage,handoff_slow,handoff.tcl)

$(HANDOFF_DIR)/baffin_doa_fast.lib: $(HANDOFF_DIR)/baffin_doa_slow.lib
	HANDOFF_CORNER=fast HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_DIR)/baffin_doa.sdc RCX_RULES=$(TOP_RCX_RULES) \
	    $(call top_stage,handoff_fast,handoff.tcl)

$(HANDOFF_DIR)/baffin_doa.gds: $(TOP_BUILD)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The README's small picture of the final layout
.PHONY: layout-picture
layout-picture: $(TOP_BUILD)/reports/layout.png
	convert $< -resize 800x -colors 64 -strip doc/images/baffin_doa.png
