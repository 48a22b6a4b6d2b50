# hand-off views
# Each view is built from the final database and its parasitics. Another run's results
# are handed off with RESULTS=... HANDOFF=...; nothing is written next to them.
HANDOFF ?= $(WORK_HOME)/../handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_THREADS ?= 2
HANDOFF_TOLERANCE_PS ?= 5
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
FINAL_GDS := $(RESULTS)/6_final.gds

HANDOFF_ENV = PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_WORK=$(HANDOFF_WORK) \
	FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_VIEWS := $(HANDOFF)/gooding_mud.gds $(HANDOFF)/gooding_mud.lef $(HANDOFF)/gooding_mud.v \
	$(HANDOFF)/gooding_mud_lvs.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/gooding_mud_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/gooding_mud_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/gooding_mud_$(corner).lib)
HANDOFF_CHECKS := $(HANDOFF)/checks/pins.tsv $(HANDOFF)/checks/lef_top.txt $(HANDOFF)/checks/model_against_flat.txt \
	$(HANDOFF)/checks/lvs_netlist.txt $(HANDOFF)/checks/gds.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/checks/liberty_$(corner).txt) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/checks/sdc_$(mode).txt)

.PHONY: handoff handoff_views
# One OpenROAD or OpenSTA session runs at a time, since each holds the whole layout.
.NOTPARALLEL: handoff handoff_views

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

handoff_views: $(HANDOFF_VIEWS)

$(HANDOFF)/gooding_mud.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

# ASAP7 has one set of extraction rules, so sign-off reads the same parasitics at
# every corner, extracted as the flow's final stage extracts them.
$(HANDOFF)/gooding_mud_%.spef: $(FINAL_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gooding_mud.lef $(HANDOFF)/gooding_mud.v $(HANDOFF)/gooding_mud_lvs.v &: $(FINAL_DB) scripts/handoff_physical.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) LEF_OUT=$(HANDOFF)/gooding_mud.lef NETLIST_OUT=$(HANDOFF)/gooding_mud.v \
		LVS_NETLIST_OUT=$(HANDOFF)/gooding_mud_lvs.v CELLS_OUT=$(HANDOFF_WORK)/cells.tsv \
		$(HANDOFF_OPENROAD) scripts/handoff_physical.tcl > $(HANDOFF_WORK)/physical.log 2>&1 \
		|| (tail -5 $(HANDOFF_WORK)/physical.log; exit 1)

$(HANDOFF)/gooding_mud_%.sdc: constraints/%.sdc $(FINAL_DB) $(FINAL_SPEF) scripts/handoff_sdc.tcl scripts/handoff_libraries.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) MODE=$* SDC_OUT=$@.tmp $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
		|| (tail -5 $(HANDOFF_WORK)/sdc_$*.log; exit 1)
	mv $@.tmp $@

# the timing model, one corner a session
$(HANDOFF)/gooding_mud_%.lib: $(HANDOFF)/gooding_mud_func.sdc $(FINAL_DB) $(FINAL_SPEF) \
		scripts/handoff_liberty.tcl scripts/handoff_libraries.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) CORNER=$* SDC=$< LIBERTY_OUT=$@.tmp \
		$(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl \
		> $(HANDOFF_WORK)/liberty_$*.log 2>&1 || (tail -5 $(HANDOFF_WORK)/liberty_$*.log; exit 1)
	mv $@.tmp $@

# read-back checks
$(HANDOFF)/checks/pins.tsv: $(HANDOFF)/gooding_mud.lef $(HANDOFF)/gooding_mud.v scripts/handoff_pins.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_pins.py --lef $(HANDOFF)/gooding_mud.lef --netlist $(HANDOFF)/gooding_mud.v \
		--side 's_axis_*=west' --side 'm_axis_*=east' --side 'scan_*=north' --side clk=north --side rst_n=north \
		--side test_mode=north --side 'h*=south' --supply-layer M9 --obstruct M1 M2 M3 M4 M5 M6 M7 M8 M9 \
		--table $@.tmp
	mv $@.tmp $@

$(HANDOFF)/checks/lef_top.txt: $(HANDOFF)/gooding_mud.lef $(HANDOFF)/gooding_mud.v scripts/handoff_lef_top.tcl \
		scripts/handoff_top.tcl
	mkdir -p $(@D)
	$(HANDOFF_ENV) LEF=$(HANDOFF)/gooding_mud.lef NETLIST=$(HANDOFF)/gooding_mud.v REPORT_OUT=$@.tmp \
		$(HANDOFF_OPENROAD) scripts/handoff_lef_top.tcl > $(HANDOFF_WORK)/lef_top.log 2>&1 \
		|| (tail -5 $(HANDOFF_WORK)/lef_top.log; exit 1)
	mv $@.tmp $@

$(HANDOFF)/checks/lvs_netlist.txt: $(HANDOFF)/gooding_mud_lvs.v scripts/handoff_netlist_check.tcl
	mkdir -p $(@D)
	$(HANDOFF_ENV) NETLIST=$< CELLS=$(HANDOFF_WORK)/cells.tsv REPORT_OUT=$@.tmp \
		$(HANDOFF_OPENROAD) scripts/handoff_netlist_check.tcl > $(HANDOFF_WORK)/lvs_netlist.log 2>&1 \
		|| (tail -5 $(HANDOFF_WORK)/lvs_netlist.log; exit 1)
	mv $@.tmp $@

$(HANDOFF)/checks/gds.txt: $(HANDOFF)/gooding_mud.gds $(HANDOFF)/gooding_mud.lef scripts/handoff_gds_check.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_gds_check.py --gds $< --lef $(HANDOFF)/gooding_mud.lef --report $@

# each corner's model read alone, as it was written
$(HANDOFF)/checks/liberty_%.txt: $(HANDOFF)/gooding_mud_%.lib $(HANDOFF)/gooding_mud.v scripts/handoff_liberty_check.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	LIBERTY=$< NETLIST=$(HANDOFF)/gooding_mud.v REPORT_OUT=$@.tmp $(HANDOFF_STA) scripts/handoff_liberty_check.tcl \
		> $(HANDOFF_WORK)/liberty_check_$*.log 2>&1 || (tail -5 $(HANDOFF_WORK)/liberty_check_$*.log; exit 1)
	mv $@.tmp $@

# flat timing of the stream ports at SS
.SECONDARY: $(HANDOFF_WORK)/flat_SS.tsv
$(HANDOFF_WORK)/flat_%.tsv: $(FINAL_DB) $(FINAL_SPEF) scripts/handoff_flat.tcl scripts/handoff_stream.tcl \
		scripts/handoff_libraries.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) CORNER=$* FIGURES_OUT=$@.tmp $(HANDOFF_OPENROAD) scripts/handoff_flat.tcl \
		> $(HANDOFF_WORK)/flat_$*.log 2>&1 || (tail -5 $(HANDOFF_WORK)/flat_$*.log; exit 1)
	mv $@.tmp $@

# The report is kept when the figures disagree, and the target fails.
$(HANDOFF)/checks/model_against_flat.txt: $(HANDOFF)/gooding_mud_SS.lib $(HANDOFF)/gooding_mud.v \
		$(HANDOFF_WORK)/flat_SS.tsv scripts/handoff_model_top.tcl scripts/handoff_stream.tcl scripts/handoff_top.tcl
	mkdir -p $(@D)
	$(HANDOFF_ENV) LIBERTY=$< NETLIST=$(HANDOFF)/gooding_mud.v FIGURES=$(HANDOFF_WORK)/flat_SS.tsv \
		TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) REPORT_OUT=$(HANDOFF_WORK)/model_against_flat.txt \
		$(HANDOFF_STA) scripts/handoff_model_top.tcl > $(HANDOFF_WORK)/model_top.log 2>&1 \
		|| (cp $(HANDOFF_WORK)/model_against_flat.txt $@.failed; tail -5 $(HANDOFF_WORK)/model_top.log; exit 1)
	rm -f $@.failed
	cp $(HANDOFF_WORK)/model_against_flat.txt $@

$(HANDOFF)/checks/sdc_%.txt: $(HANDOFF)/gooding_mud_%.sdc $(HANDOFF)/gooding_mud.v $(HANDOFF)/gooding_mud_SS.spef \
		scripts/handoff_sdc_check.tcl scripts/handoff_libraries.tcl
	mkdir -p $(@D)
	$(HANDOFF_ENV) SDC=$< NETLIST=$(HANDOFF)/gooding_mud.v SPEF=$(HANDOFF)/gooding_mud_SS.spef REPORT_OUT=$@.tmp \
		$(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_WORK)/sdc_check_$*.log 2>&1 \
		|| (tail -5 $(HANDOFF_WORK)/sdc_check_$*.log; exit 1)
	! grep -H "WARNING STA-[0-9]*\] .* not found" $(HANDOFF_WORK)/sdc_check_$*.log
	mv $@.tmp $@
