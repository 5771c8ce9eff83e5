# ============================================================================
# Makefile  Netlist, layout, hand-off views and sign-off of cxlsa
# ============================================================================

TOP          := cxlsa
XFIFO_DEPTH  ?= 4
MACROS       := fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

BUILD   := build
STAMPS  := $(BUILD)/stamps

RTL_FILES := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) \
             $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
SDC_FILES := $(wildcard flow/sdc/*.sdc)
SYNTH_SDC := flow/sdc/func32.sdc

include tools/tools.mk

.DEFAULT_GOAL := all
.PHONY: all synth depths floorplan place cts route final eco match notch link regs eco-equivalence link-equivalence \
        regs-equivalence timing views view-files picture \
        tree-report bench netlist-rate-change signoff signoff-record equivalence early ci clean FORCE
.DELETE_ON_ERROR:

all: views

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the settings and the sha256 of its stage's inputs, and is
# rewritten only when they change, so a stage runs again on new content
# and never on a new date alone.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$($*_settings)'; sha256sum $($*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth_inputs   := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
synth_settings := XFIFO_DEPTH=$(XFIFO_DEPTH) SYNTH_VT=$(SYNTH_VT)

synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_CHOICES=$(@D)/choices.txt $(call synthesize,$@,$(@D)/stages,$(XFIFO_DEPTH),$(@D)/synth.log)
	$(call count_cells,$@,$(@D)/cells.txt)
	@grep -h 'FLOW-040' $(@D)/synth.log
	@grep -m1 ' cells$$' $(@D)/cells.txt

# Trial depths of the crossing FIFOs, for the sizing record
DEPTHS := 4 6 8 12

depths: $(foreach d,$(DEPTHS),$(BUILD)/synth/depth$(d)/$(TOP).v)
	@for d in $(DEPTHS); do \
	  printf 'XFIFO_DEPTH %-3s ' $$d; grep -m1 ' cells$$' $(BUILD)/synth/depth$$d/cells.txt; \
	done

$(BUILD)/synth/depth%/$(TOP).v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(call synthesize,$@,$(@D)/stages,$*,$(@D)/synth.log)
	$(call count_cells,$@,$(@D)/cells.txt)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

FLOW_WORK := $(abspath $(BUILD)/pnr)
RESULTS   := $(FLOW_WORK)/results/asap7/$(TOP)/base
LOGS      := $(FLOW_WORK)/logs/asap7/$(TOP)/base
REPORTS   := $(FLOW_WORK)/reports/asap7/$(TOP)/base

# The flow starts from the synthesized netlist. Its own synthesis step is
# never run, so make gets both results as old files.
FLOW_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
             WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=8 SDC_FILE=$(abspath $(SYNTH_SDC)) \
             SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth/$(TOP).v) $(flow_tool) \
             -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Scripts that only read the finished layout start no new one
after_layout  := flow/scripts/mode_timing.tcl flow/scripts/timing_view.tcl \
                 flow/scripts/write_def.tcl flow/scripts/picture.tcl \
                 flow/scripts/abstract_outline.py flow/scripts/abstract.tcl \
                 flow/scripts/pcs_pin_order.tcl flow/scripts/link_tree.py \
                 flow/scripts/hold_groups.py flow/scripts/write_sdf.tcl \
                 flow/scripts/stage_figures.tcl flow/scripts/boundary_sdc.tcl \
                 flow/scripts/model_derate.py flow/scripts/gds_outline.py \
                 flow/scripts/notch_picture.tcl
flow_inputs   := $(BUILD)/synth/$(TOP).v $(SDC_FILES) flow/config.mk \
                 $(filter-out $(after_layout),$(wildcard flow/scripts/*)) tools/tools.mk tools/eco.tcl
flow_settings := $(synth_settings)

$(STAMPS)/flow.sha: $(BUILD)/synth/$(TOP).v

# A new netlist, script or setting starts the layout again from the floorplan.
# The flow would not see it through the two old files, so its results go.
$(STAMPS)/flow.start: $(STAMPS)/flow.sha
	rm -rf $(RESULTS) $(LOGS) $(REPORTS)
	@mkdir -p $(RESULTS)
	cp $(BUILD)/synth/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc
	touch $@

floorplan: $(STAMPS)/flow.start
	$(FLOW_MAKE) floorplan

# The area report reads the first global placement as a DEF
place: floorplan
	$(FLOW_MAKE) place
	DEF_ODB=$(RESULTS)/3_3_place_gp.odb DEF_OUT=$(RESULTS)/3_3_place_gp.def \
	  $(call pnr_script,flow/scripts/write_def.tcl,$(LOGS)/3_3_place_gp_def.log)

cts: place
	$(FLOW_MAKE) cts

route: cts
	$(FLOW_MAKE) route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb

# The last repair on extracted wires in every mode. Its database takes the
# place of the routed one, so that fill, GDS and reports follow from it.
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb
	rm -f $@
	$(call eco_route,$(FLOW_MAKE),$(LOGS)/5_4_eco_make.log)
	cp $@ $(RESULTS)/5_route.odb

final: route
	$(FLOW_MAKE) finish
	$(MAKE) --no-print-directory timing VARIANT=base
	python3 flow/scripts/hold_groups.py $(RESULTS)/6_final.v > $(REPORTS)/hold_groups.txt
	@cat $(REPORTS)/hold_groups.txt

# ----------------------------------------------------------------------------
# Link clock root ECO
# ----------------------------------------------------------------------------

# The release 1.2 layout above is built as it was. The root change is a patch
# on a copy of the RTL, synthesized again for the equivalence check, and a
# script on a copy of the routed database, which the stock flow then extracts
# and streams out as it did the first.
ECO           := $(BUILD)/eco
BASE_RTL      := $(RTL_FILES)
ECO_RTL       := $(addprefix $(ECO)/,$(RTL_FILES))
ECO_RESULTS   := $(FLOW_WORK)/results/asap7/$(TOP)/eco
ECO_LOGS      := $(FLOW_WORK)/logs/asap7/$(TOP)/eco
ECO_REPORTS   := $(FLOW_WORK)/reports/asap7/$(TOP)/eco
ECO_FLOW_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
                 WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco NUM_CORES=8 SDC_FILE=$(abspath $(SYNTH_SDC)) \
                 $(flow_tool)

eco_rtl_inputs   := $(RTL_FILES) design.json eco/clk_root_nand.patch
eco_rtl_settings := $(synth_settings)
eco_tb_inputs    := $(wildcard tb/*.sv tb/macros/*.sv tb/netlist/*) eco/netlist_register_phases.patch
eco_tb_settings  :=

$(ECO)/design.json: $(STAMPS)/eco_rtl.sha
	rm -rf $(ECO)/rtl
	@mkdir -p $(ECO)/rtl
	cp $(BASE_RTL) $(ECO)/rtl/
	patch -p1 -d $(ECO) < eco/clk_root_nand.patch
	sed 's|"rtl/|"$(ECO)/rtl/|' design.json > $@

# The netlist bench, with the change that the ECO brings to its clock checks
$(ECO)/tb/netlist/netlist_tb.f: $(STAMPS)/eco_tb.sha
	rm -rf $(ECO)/tb
	@mkdir -p $(ECO)
	cp -r tb $(ECO)/tb
	patch -p1 -d $(ECO) < eco/netlist_register_phases.patch

# Synthesis reads RTL_FILES, which here names the patched copy
$(ECO)/synth/$(TOP).v: RTL_FILES = $(ECO_RTL)
$(ECO)/synth/$(TOP).v: $(ECO)/design.json tools/synth.tcl tools/tools.mk $(SDC_FILES)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(call synthesize,$@,$(@D)/stages,$(XFIFO_DEPTH),$(@D)/synth.log)
	@grep -h 'FLOW-040' $(@D)/synth.log

eco_inputs   := $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc eco/root_eco.tcl eco/root_edit.tcl \
                eco/root_cells.tcl flow/config.mk flow/scripts/route_layers.tcl flow/scripts/grid_rc.tcl \
                tools/tools.mk
eco_settings := $(synth_settings)

eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds $(ECO)/synth/$(TOP).v

# The run target pipes the log through tee, so the log and the new database
# decide the outcome.
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.sha
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/root_eco.tcl) RUN_LOG_NAME_STEM=5_5_root_eco \
	  > $(ECO_LOGS)/5_5_root_eco_make.log 2>&1
	@if grep -E '^(\[ERROR|Error)' $(ECO_LOGS)/5_5_root_eco.log; then false; fi
	test -s $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(ECO_LOGS)/6_finish_make.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_finish_make.log; false; }
	$(ECO_FLOW_MAKE) do-gds > $(ECO_LOGS)/6_gds_make.log 2>&1 || { tail -20 $(ECO_LOGS)/6_gds_make.log; false; }
	test -s $@

# ----------------------------------------------------------------------------
# Matched root and tree ECO
# ----------------------------------------------------------------------------

# The second ECO works on a copy of the root ECO's routed database, which
# integration holds. It sets the root masters and places whose rounded edge
# sums agree at both corners, speeds the branches that set the link tree's
# insertion, and adds hold buffers. The root's logic does not change, so its
# netlist is compared with the same patched RTL.
MATCH_RESULTS   := $(FLOW_WORK)/results/asap7/$(TOP)/match
MATCH_LOGS      := $(FLOW_WORK)/logs/asap7/$(TOP)/match
MATCH_REPORTS   := $(FLOW_WORK)/reports/asap7/$(TOP)/match
MATCH_FLOW_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
                   WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=match NUM_CORES=8 SDC_FILE=$(abspath $(SYNTH_SDC)) \
                   $(flow_tool)

match_inputs   := $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc eco/match_eco.tcl eco/match_cells.tcl \
                  flow/config.mk flow/scripts/route_layers.tcl flow/scripts/grid_rc.tcl tools/tools.mk
match_settings := $(synth_settings)

match: eco
	$(MAKE) --no-print-directory $(MATCH_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory timing VARIANT=match

$(MATCH_RESULTS)/6_final.gds: $(STAMPS)/match.sha
	rm -rf $(MATCH_RESULTS) $(MATCH_LOGS) $(MATCH_REPORTS)
	@mkdir -p $(MATCH_RESULTS) $(MATCH_LOGS)
	cp $(ECO_RESULTS)/6_final.odb $(MATCH_RESULTS)/5_4_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(MATCH_RESULTS)/5_route.sdc
	$(MATCH_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/match_eco.tcl) RUN_LOG_NAME_STEM=5_5_match_eco \
	  > $(MATCH_LOGS)/5_5_match_eco_make.log 2>&1
	@if grep -E '^(\[ERROR|Error)' $(MATCH_LOGS)/5_5_match_eco.log; then false; fi
	test -s $(MATCH_RESULTS)/5_route.odb
	$(MATCH_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(MATCH_LOGS)/6_finish_make.log 2>&1 \
	  || { tail -20 $(MATCH_LOGS)/6_finish_make.log; false; }
	$(MATCH_FLOW_MAKE) do-gds > $(MATCH_LOGS)/6_gds_make.log 2>&1 || { tail -20 $(MATCH_LOGS)/6_gds_make.log; false; }
	test -s $@

# ----------------------------------------------------------------------------
# Notch clearance and scan pin buffer ECO
# ----------------------------------------------------------------------------

# The third ECO works on a copy of the matched ECO's routed database. It cuts
# the supply straps back from the notch, puts a buffer at each scan input
# pin, and moves the lclk32 tree's first buffer, whose input net the cut
# changed, so that the root's rounded edge delays agree again. Every other
# placed cell and clock net stays as it was.
NOTCH_RESULTS   := $(FLOW_WORK)/results/asap7/$(TOP)/notch
NOTCH_LOGS      := $(FLOW_WORK)/logs/asap7/$(TOP)/notch
NOTCH_REPORTS   := $(FLOW_WORK)/reports/asap7/$(TOP)/notch
NOTCH_FLOW_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
                   WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=notch NUM_CORES=8 SDC_FILE=$(abspath $(SYNTH_SDC)) \
                   $(flow_tool)

notch_inputs   := $(MATCH_RESULTS)/6_final.odb $(MATCH_RESULTS)/6_final.sdc eco/notch_eco.tcl eco/notch_cells.tcl \
                  flow/config.mk flow/scripts/route_layers.tcl flow/scripts/grid_rc.tcl tools/tools.mk
notch_settings := $(synth_settings)

notch: match
	$(MAKE) --no-print-directory $(NOTCH_RESULTS)/6_final.gds $(NOTCH_REPORTS)/untouched.txt
	$(MAKE) --no-print-directory timing VARIANT=notch

# Against the start, no placed cell but the moved clock cells of
# eco/notch_cells.tcl may move, none may change master, and no clock net or
# net of a root cell may change its wires, except the nets of the moved
# cells. The port nets of the buffered pins are routed again, and other nets
# only where the router had to.
NOTCH_PORTS := scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] \
               scan_in[9] scan_in[10] scan_in[11] scan_en
NOTCH_MOVED := clkbuf_0_lclk32

$(NOTCH_REPORTS)/untouched.txt: $(NOTCH_RESULTS)/6_final.gds $(MATCH_RESULTS)/6_final.def eco/untouched.py
	@mkdir -p $(@D)
	python3 eco/untouched.py --start $(MATCH_RESULTS)/6_final.def --eco $(NOTCH_RESULTS)/6_final.def \
	  --new-cells 'pin_buffer_*' --new-nets 'pin_buffer_net_*' --rerouted $(NOTCH_PORTS) --moved $(NOTCH_MOVED) > $@.new \
	  || { cat $@.new; false; }
	mv $@.new $@
	@cat $@

$(NOTCH_RESULTS)/6_final.gds: $(STAMPS)/notch.sha
	rm -rf $(NOTCH_RESULTS) $(NOTCH_LOGS) $(NOTCH_REPORTS)
	@mkdir -p $(NOTCH_RESULTS) $(NOTCH_LOGS)
	cp $(MATCH_RESULTS)/6_final.odb $(NOTCH_RESULTS)/5_4_start.odb
	cp $(MATCH_RESULTS)/6_final.sdc $(NOTCH_RESULTS)/5_route.sdc
	$(NOTCH_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/notch_eco.tcl) RUN_LOG_NAME_STEM=5_5_notch_eco \
	  > $(NOTCH_LOGS)/5_5_notch_eco_make.log 2>&1
	@if grep -E '^(\[ERROR|Error)' $(NOTCH_LOGS)/5_5_notch_eco.log; then false; fi
	test -s $(NOTCH_RESULTS)/5_route.odb
	$(NOTCH_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(NOTCH_LOGS)/6_finish_make.log 2>&1 \
	  || { tail -20 $(NOTCH_LOGS)/6_finish_make.log; false; }
	$(NOTCH_FLOW_MAKE) do-gds > $(NOTCH_LOGS)/6_gds_make.log 2>&1 || { tail -20 $(NOTCH_LOGS)/6_gds_make.log; false; }
	test -s $@

# ----------------------------------------------------------------------------
# Link-layer ECO
# ----------------------------------------------------------------------------

# The fourth ECO mends defects of the link layer and the register port. The
# RTL copy takes the root patch and the link patch, and its netlist is
# synthesized again. That netlist gets the layout's scan flops and chain
# order, and the notch ECO's routed database takes it on: cells and wires
# that still serve stay, and the new logic is placed, routed and repaired.
FIX     := $(BUILD)/fix
FIX_RTL := $(addprefix $(FIX)/,$(RTL_FILES))

fix_rtl_inputs   := $(RTL_FILES) design.json eco/clk_root_nand.patch eco/link_fixes.patch
fix_rtl_settings := $(synth_settings)

$(FIX)/design.json: $(STAMPS)/fix_rtl.sha
	rm -rf $(FIX)/rtl
	@mkdir -p $(FIX)/rtl
	cp $(BASE_RTL) $(FIX)/rtl/
	patch -p1 -d $(FIX) < eco/clk_root_nand.patch
	patch -p1 -d $(FIX) < eco/link_fixes.patch
	sed 's|"rtl/|"$(FIX)/rtl/|' design.json > $@

# Its operators are built as the release 1.2 netlist's were, so that the
# ECO finds the unchanged logic of the layout in it
$(FIX)/synth/$(TOP).v: RTL_FILES = $(FIX_RTL)
$(FIX)/synth/$(TOP).v: $(FIX)/design.json $(BUILD)/synth/$(TOP).v tools/synth.tcl tools/tools.mk $(SDC_FILES)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_LIKE=$(BUILD)/synth/choices.txt $(call synthesize,$@,$(@D)/stages,$(XFIFO_DEPTH),$(@D)/synth.log)
	@grep -h 'FLOW-040\|FLOW-063' $(@D)/synth.log

# Scan order of the notch ECO's block, carried over to the new netlist. New
# flops are all in the link domain and join chain 12.
LINK_NEW_CHAIN := 12

$(FIX)/chains.tsv: $(NOTCH_RESULTS)/6_final.odb eco/scan_chains.tcl
	@mkdir -p $(@D)
	CHAIN_ODB=$< CHAIN_OUT=$@ SCAN_CHAINS=16 $(call pnr_script,eco/scan_chains.tcl,$(FIX)/chains.log)

$(FIX)/target.v: $(FIX)/synth/$(TOP).v $(FIX)/chains.tsv eco/link_chains.py eco/link_target.tcl \
                 flow/scripts/scan_swap.tcl
	python3 eco/link_chains.py --chains $(FIX)/chains.tsv --netlist $(FIX)/synth/$(TOP).v \
	  --new-chain $(LINK_NEW_CHAIN) --order $(FIX)/order.txt --renames $(FIX)/renames.txt | tee $(FIX)/chains.txt
	PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) MACROS='$(MACROS)' TOP=$(TOP) \
	  LINK_SYNTH=$(FIX)/synth/$(TOP).v LINK_ORDER=$(FIX)/order.txt LINK_TARGET=$@ \
	  $(call pnr_script,eco/link_target.tcl,$(FIX)/target.log)

LINK_RESULTS   := $(FLOW_WORK)/results/asap7/$(TOP)/link
LINK_LOGS      := $(FLOW_WORK)/logs/asap7/$(TOP)/link
LINK_REPORTS   := $(FLOW_WORK)/reports/asap7/$(TOP)/link
LINK_FLOW_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
                  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=link NUM_CORES=8 SDC_FILE=$(abspath $(SYNTH_SDC)) \
                  $(flow_tool)

link_inputs   := $(NOTCH_RESULTS)/6_final.odb $(NOTCH_RESULTS)/6_final.sdc $(FIX)/target.v eco/link_eco.tcl \
                 tools/link_update.tcl flow/config.mk flow/scripts/route_layers.tcl flow/scripts/modes.tcl \
                 flow/scripts/grid_rc.tcl tools/tools.mk
link_settings := $(synth_settings)

link: notch
	$(MAKE) --no-print-directory $(FIX)/target.v
	$(MAKE) --no-print-directory $(LINK_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory timing VARIANT=link

$(LINK_RESULTS)/6_final.gds: $(STAMPS)/link.sha
	rm -rf $(LINK_RESULTS) $(LINK_LOGS) $(LINK_REPORTS)
	@mkdir -p $(LINK_RESULTS) $(LINK_LOGS) $(LINK_REPORTS)
	cp $(NOTCH_RESULTS)/6_final.odb $(LINK_RESULTS)/5_4_start.odb
	cp $(NOTCH_RESULTS)/6_final.sdc $(LINK_RESULTS)/5_route.sdc
	$(LINK_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/link_eco.tcl) RUN_LOG_NAME_STEM=5_5_link_eco \
	  LINK_NETLIST=$(abspath $(FIX)/target.v) LINK_RENAMES=$(abspath $(FIX)/renames.txt) \
	  LINK_UPDATE=$(abspath tools/link_update.tcl) > $(LINK_LOGS)/5_5_link_eco_make.log 2>&1
	@if grep -E '^(\[ERROR|Error)' $(LINK_LOGS)/5_5_link_eco.log; then false; fi
	@grep -h '^Modes' $(LINK_LOGS)/5_5_link_eco.log
	test -s $(LINK_RESULTS)/5_route.odb
	$(LINK_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(LINK_LOGS)/6_finish_make.log 2>&1 \
	  || { tail -20 $(LINK_LOGS)/6_finish_make.log; false; }
	$(LINK_FLOW_MAKE) do-gds > $(LINK_LOGS)/6_gds_make.log 2>&1 || { tail -20 $(LINK_LOGS)/6_gds_make.log; false; }
	test -s $@

# ----------------------------------------------------------------------------
# Register reset copy ECO
# ----------------------------------------------------------------------------

# The fifth ECO gives the register port copies of the link and eclk resets
# that assert with those resets. The RTL copy takes the root, link and
# register patches, and its synthesis gives the equivalence check its hints.
# The change itself is made cell by cell on a copy of the link ECO's routed
# database, because a netlist update there rebuilt a thousand cells of
# unchanged logic (run record "Run 37: register reset copies on the link
# ECO's block").
REGS     := $(BUILD)/regs
REGS_RTL := $(addprefix $(REGS)/,$(RTL_FILES))

regs_rtl_inputs   := $(fix_rtl_inputs) eco/regs_reset.patch
regs_rtl_settings := $(synth_settings)

$(REGS)/design.json: $(STAMPS)/regs_rtl.sha
	rm -rf $(REGS)/rtl
	@mkdir -p $(REGS)/rtl
	cp $(BASE_RTL) $(REGS)/rtl/
	patch -p1 -d $(REGS) < eco/clk_root_nand.patch
	patch -p1 -d $(REGS) < eco/link_fixes.patch
	patch -p1 -d $(REGS) < eco/regs_reset.patch
	sed 's|"rtl/|"$(REGS)/rtl/|' design.json > $@

$(REGS)/synth/$(TOP).v: RTL_FILES = $(REGS_RTL)
$(REGS)/synth/$(TOP).v: $(REGS)/design.json $(BUILD)/synth/$(TOP).v tools/synth.tcl tools/tools.mk $(SDC_FILES)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_LIKE=$(BUILD)/synth/choices.txt $(call synthesize,$@,$(@D)/stages,$(XFIFO_DEPTH),$(@D)/synth.log)
	@grep -h 'FLOW-040\|FLOW-063' $(@D)/synth.log

# Sign-off's equivalence check holds the block against the link ECO's
# netlist with the same cell edits. The new synthesis built the receive CRC
# check with other adders, and the check left it undecided against the
# block's.
$(REGS)/netlist/$(TOP).v: $(FIX)/synth/$(TOP).v eco/regs_netlist.tcl eco/regs_cells.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS='$(MACROS)' TOP=$(TOP) REGS_SOURCE=$< \
	  REGS_CELLS=eco/regs_cells.tcl REGS_NETLIST=$@ $(call pnr_script,eco/regs_netlist.tcl,$(@D)/netlist.log)
	@grep -h '^Register ECO' $(@D)/netlist.log

REGS_RESULTS   := $(FLOW_WORK)/results/asap7/$(TOP)/regs
REGS_LOGS      := $(FLOW_WORK)/logs/asap7/$(TOP)/regs
REGS_REPORTS   := $(FLOW_WORK)/reports/asap7/$(TOP)/regs
REGS_FLOW_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
                  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=regs NUM_CORES=8 SDC_FILE=$(abspath $(SYNTH_SDC)) \
                  $(flow_tool)

regs_inputs   := $(LINK_RESULTS)/6_final.odb $(LINK_RESULTS)/6_final.sdc eco/regs_eco.tcl eco/regs_cells.tcl \
                 tools/link_update.tcl flow/config.mk flow/scripts/route_layers.tcl flow/scripts/modes.tcl \
                 flow/scripts/grid_rc.tcl tools/tools.mk
regs_settings := $(synth_settings)

regs: link
	$(MAKE) --no-print-directory $(REGS)/synth/$(TOP).v $(REGS)/netlist/$(TOP).v
	$(MAKE) --no-print-directory $(REGS_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory timing VARIANT=regs

$(REGS_RESULTS)/6_final.gds: $(STAMPS)/regs.sha
	rm -rf $(REGS_RESULTS) $(REGS_LOGS) $(REGS_REPORTS)
	@mkdir -p $(REGS_RESULTS) $(REGS_LOGS) $(REGS_REPORTS)
	cp $(LINK_RESULTS)/6_final.odb $(REGS_RESULTS)/5_4_start.odb
	cp $(LINK_RESULTS)/6_final.sdc $(REGS_RESULTS)/5_route.sdc
	$(REGS_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/regs_eco.tcl) RUN_LOG_NAME_STEM=5_5_regs_eco \
	  REGS_CELLS=$(abspath eco/regs_cells.tcl) LINK_UPDATE=$(abspath tools/link_update.tcl) > $(REGS_LOGS)/5_5_regs_eco_make.log 2>&1
	@if grep -E '^(\[ERROR|Error)' $(REGS_LOGS)/5_5_regs_eco.log; then false; fi
	@grep -h '^Modes' $(REGS_LOGS)/5_5_regs_eco.log
	test -s $(REGS_RESULTS)/5_route.odb
	$(REGS_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(REGS_LOGS)/6_finish_make.log 2>&1 \
	  || { tail -20 $(REGS_LOGS)/6_finish_make.log; false; }
	$(REGS_FLOW_MAKE) do-gds > $(REGS_LOGS)/6_gds_make.log 2>&1 || { tail -20 $(REGS_LOGS)/6_gds_make.log; false; }
	test -s $@


# ----------------------------------------------------------------------------
# Routed timing by mode and corner
# ----------------------------------------------------------------------------

# The routed database that is handed over, and that the timing, views, tree
# report, picture and netlist run below read: the register ECO's, unless
# VARIANT names another
VARIANT        ?= regs
ROUTED_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(VARIANT)
ROUTED_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/$(VARIANT)
ROUTED_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/$(VARIANT)

MODES        := func32 func16 shift
CORNERS      := slow fast
VIEW_CORNERS := slow typical fast
TIMING       := $(ROUTED_REPORTS)/timing
ROUTED       := $(ROUTED_RESULTS)/6_final.odb $(ROUTED_RESULTS)/6_final.spef
corner_libs   = $(foreach vt,LVT RVT SLVT,\
                  $(lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                $(macro_libs)
slow_libs    := $(strip $(call corner_libs,SS))
typical_libs := $(strip $(call corner_libs,TT))
fast_libs    := $(strip $(call corner_libs,FF))

# Mode and corner of a stem such as func32_slow
stem_mode    = $(word 1,$(subst _, ,$(1)))
stem_corner  = $(word 2,$(subst _, ,$(1)))

# Sessions on the finished layout take one thread each, so that make -j can
# run a few side by side
LAYOUT_THREADS ?= 1
layout_script   = $(PNR_EXE) -no_splash -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1 \
                  || { tail -30 $(2); false; }

# One session per mode and corner on the routed block and its extracted
# parasitics, as sign-off reads them. The slow session also writes the
# mode's constraints as the timer holds them, for the hand-off views.
timing: $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(TIMING)/$(mode)_$(corner).summary))
	@cat $^

$(TIMING)/%.summary: $(ROUTED) $(SDC_FILES) flow/scripts/mode_timing.tcl
	@mkdir -p $(@D)
	TIMING_LIBS='$($(call stem_corner,$*)_libs)' TIMING_ODB=$(ROUTED_RESULTS)/6_final.odb \
	  TIMING_SPEF=$(ROUTED_RESULTS)/6_final.spef TIMING_SDC=flow/sdc/$(call stem_mode,$*).sdc \
	  TIMING_MODE=$(call stem_mode,$*) TIMING_CORNER=$(call stem_corner,$*) \
	  TIMING_REPORT=$(TIMING)/$* TIMING_SDC_OUT=$(TIMING)/$*.sdc \
	  $(call layout_script,flow/scripts/mode_timing.tcl,$(TIMING)/$*.log)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS     := $(BUILD)/views
VIEW_LOGS := $(ROUTED_LOGS)/views

view_files := $(addprefix $(VIEWS)/$(TOP),.odb .def .gds .lef .v) \
              $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(MODES),$(VIEWS)/lib/$(TOP)_$(mode)_$(corner).lib)) \
              $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(MODES),$(VIEWS)/lib/$(TOP)_$(mode)_$(corner).sdc)) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/$(TOP)_$(corner).spef) \
              $(foreach mode,$(MODES),$(VIEWS)/sdc/$(TOP)_$(mode).sdc) \
              $(VIEWS)/pcs_pin_order.csv

# The view sessions take one thread each, so they run side by side
views: regs
	$(MAKE) --no-print-directory -j9 view-files

view-files: $(view_files)
	@ls -l $(VIEWS) $(VIEWS)/*/

$(VIEWS)/$(TOP).odb $(VIEWS)/$(TOP).def $(VIEWS)/$(TOP).v: $(VIEWS)/$(TOP).%: $(ROUTED_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# The streamed outline marker covers the whole bounding box and the placement
# blockage lands on a layer that the kit does not name, so the hand-off GDS
# gets the L as its outline and loses that layer.
$(VIEWS)/$(TOP).gds: $(ROUTED_RESULTS)/6_final.gds flow/scripts/gds_outline.py
	@mkdir -p $(@D)
	python3 flow/scripts/gds_outline.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@

# ASAP7 has one set of extraction rules, so every corner gets the same
# parasitics under its own name.
$(VIEWS)/spef/$(TOP)_%.spef: $(ROUTED_RESULTS)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# Obstructions are clipped to the L, except where routed metal reaches into
# the notch, which the abstract must show
$(VIEWS)/$(TOP).lef: $(ROUTED_RESULTS)/6_final.odb $(ROUTED_RESULTS)/6_final.def flow/scripts/abstract.tcl \
                     flow/scripts/abstract_outline.py
	@mkdir -p $(@D) $(VIEW_LOGS)
	VIEW_ODB=$< VIEW_LEF=$(VIEW_LOGS)/$(TOP)_box.lef \
	  $(call layout_script,flow/scripts/abstract.tcl,$(VIEW_LOGS)/abstract.log)
	python3 flow/scripts/abstract_outline.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(VIEW_LOGS)/$(TOP)_box.lef $(ROUTED_RESULTS)/6_final.def $@

# Each timing view is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output. The
# views leave the port drivers out, and the constraints that the model saw
# must show none. The timer leaves the block's derates out of the output arcs
# and clock tree paths, so they are put in afterwards, with a margin for the
# difference between the router's timer and the sign-off timer (run record
# "Run 28: hand-off timing models and abstract against the routed block").
MODEL_DERATE := 0.95 1.05
MODEL_MARGIN := 6

$(VIEWS)/lib/$(TOP)_%.lib: $(ROUTED) $(SDC_FILES) flow/scripts/timing_view.tcl flow/scripts/model_derate.py
	@mkdir -p $(@D) $(VIEW_LOGS)
	VIEW_LIBS='$($(call stem_corner,$*)_libs)' VIEW_ODB=$(ROUTED_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(ROUTED_RESULTS)/6_final.spef VIEW_SDC=flow/sdc/$(call stem_mode,$*).sdc \
	  VIEW_NAME=$(TOP)_$* VIEW_CELL=$(TOP) VIEW_LIB=$@ \
	  $(call layout_script,flow/scripts/timing_view.tcl,$(VIEW_LOGS)/$*.log)
	@if grep -n set_driving_cell $@.sdc; then echo "$@ was written with a driving cell"; rm -f $@; false; fi
	@mv $@.sdc $(VIEW_LOGS)/$*.sdc
	python3 flow/scripts/model_derate.py $@ $(MODEL_DERATE) $(MODEL_MARGIN)

# Beside each timing view, the mode's port constraints for a top that holds
# the model: budgets against the clock at the port and bounds for single
# ports, at that view's corner. The open timer resolves them as sign-off
# does, because the router's timer puts the reference pins' arrivals 1 to
# 3 ps apart from it.
BOUNDARY_EXE := openroad

$(VIEWS)/lib/$(TOP)_%.sdc: $(ROUTED_RESULTS)/6_final.def $(ROUTED_RESULTS)/6_final.spef $(SDC_FILES) \
                           flow/scripts/boundary_sdc.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	VIEW_LEFS='$(tree_lefs)' VIEW_LIBS='$($(call stem_corner,$*)_libs)' VIEW_DEF=$< \
	  VIEW_SPEF=$(ROUTED_RESULTS)/6_final.spef VIEW_SDC=flow/sdc/$(call stem_mode,$*).sdc \
	  VIEW_NAME=$(TOP)_$* VIEW_BOUNDARY=$@ \
	  $(BOUNDARY_EXE) -no_init -no_splash -threads 1 -exit flow/scripts/boundary_sdc.tcl \
	  > $(VIEW_LOGS)/$*_boundary.log 2>&1 || { tail -20 $(VIEW_LOGS)/$*_boundary.log; rm -f $@; false; }
	@mv $@.resolved $(VIEW_LOGS)/$*_boundary_resolved.sdc
	@grep -h '^boundary:' $(VIEW_LOGS)/$*_boundary.log

# The timer writes each mode's constraints once they are read. The copy must
# source no other file, and read alone from a scratch folder it must give the
# slacks of the mode's own session.
$(VIEWS)/sdc/$(TOP)_%.sdc: $(TIMING)/%_slow.summary
	@mkdir -p $(@D) $(VIEW_LOGS)/sdc_$*
	@if grep -n -E '(^|[[:space:];[])source[[:space:]]|\.(sdc|tcl)\b' $(TIMING)/$*_slow.sdc; then \
	  echo "$(TIMING)/$*_slow.sdc reads other files"; false; fi
	cd $(VIEW_LOGS)/sdc_$* && TIMING_LIBS='$(slow_libs)' TIMING_ODB=$(ROUTED_RESULTS)/6_final.odb \
	  TIMING_SPEF=$(ROUTED_RESULTS)/6_final.spef TIMING_SDC=$(abspath $(TIMING)/$*_slow.sdc) \
	  TIMING_MODE=$* TIMING_CORNER=slow TIMING_REPORT=$(VIEW_LOGS)/sdc_$*/readback \
	  $(call layout_script,$(abspath flow/scripts/mode_timing.tcl),$(VIEW_LOGS)/sdc_$*/readback.log)
	cmp $(TIMING)/$*_slow.summary $(VIEW_LOGS)/sdc_$*/readback.summary
	cp $(TIMING)/$*_slow.sdc $@

$(VIEWS)/pcs_pin_order.csv: $(ROUTED_RESULTS)/6_final.odb flow/scripts/pcs_pin_order.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	ORDER_ODB=$< ORDER_CSV=$@ $(call layout_script,flow/scripts/pcs_pin_order.tcl,$(VIEW_LOGS)/pcs_pin_order.log)

# ----------------------------------------------------------------------------
# Link tree report
# ----------------------------------------------------------------------------

# The project's clock tree script, one session per rate and corner on the
# routed DEF and its parasitics, as the sign-off scripts run it
TREE      := $(ROUTED_REPORTS)/link_tree
TREE_EXE  := openroad
tree_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

tree-report: regs
	$(MAKE) --no-print-directory $(VIEWS)/link_tree.rst

$(VIEWS)/link_tree.rst: $(foreach corner,slow fast,$(foreach mode,func32 func16,$(TREE)/$(mode)_$(corner).tsv)) \
                        flow/scripts/link_tree.py
	@mkdir -p $(@D)
	python3 flow/scripts/link_tree.py $@ $(filter %.tsv,$^)

$(TREE)/%.tsv: $(ROUTED_RESULTS)/6_final.def $(ROUTED_RESULTS)/6_final.spef $(SDC_FILES) signoff/scripts/clock_tree.tcl
	@mkdir -p $(@D)
	TREE_MODE=$(call stem_mode,$*) TREE_CORNER=$(call stem_corner,$*) TREE_DEF=$< \
	  TREE_LEFS='$(tree_lefs)' TREE_LIBS_SLOW='$(slow_libs)' TREE_LIBS_FAST='$(fast_libs)' \
	  TREE_SPEF_SLOW=$(ROUTED_RESULTS)/6_final.spef TREE_SPEF_FAST=$(ROUTED_RESULTS)/6_final.spef \
	  TREE_SDC_DIR=flow/sdc TREE_OUT=$(TREE) \
	  $(TREE_EXE) -no_init -no_splash -threads 1 -exit signoff/scripts/clock_tree.tcl > $(TREE)/$*.log 2>&1 \
	  || { tail -20 $(TREE)/$*.log; rm -f $@; false; }
	@test -s $@ || { echo "$@ was not written"; false; }

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The router draws nothing, so the picture comes from the open layout tool.
# Cells show only in a large drawing, which is then scaled down to a small
# file of 128 colours.
PICTURE_EXE   := openroad
PICTURE_SCALE := convert

picture: regs
	$(MAKE) --no-print-directory $(VIEWS)/$(TOP).png $(VIEWS)/notch_before.png $(VIEWS)/notch_after.png

$(VIEWS)/$(TOP).png: $(ROUTED_RESULTS)/6_final.def flow/scripts/picture.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(VIEW_LOGS)/$(TOP)_large.png \
	  $(PICTURE_EXE) -gui -no_splash -threads 1 -exit flow/scripts/picture.tcl > $(VIEW_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/picture.log; false; }
	$(PICTURE_SCALE) $(VIEW_LOGS)/$(TOP)_large.png -filter Box -resize 1200x -colors 128 png8:$@
	@ls -l $@

# The notch's lower edge on the matched ECO's layout and on the notch ECO's
$(VIEWS)/notch_before.png: $(MATCH_RESULTS)/6_final.def flow/scripts/notch_picture.tcl
$(VIEWS)/notch_after.png: $(NOTCH_RESULTS)/6_final.def flow/scripts/notch_picture.tcl
$(VIEWS)/notch_before.png $(VIEWS)/notch_after.png:
	@mkdir -p $(@D) $(VIEW_LOGS)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(VIEW_LOGS)/$(@F) \
	  $(PICTURE_EXE) -gui -no_splash -threads 1 -exit flow/scripts/notch_picture.tcl > $(VIEW_LOGS)/$(@F).log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/$(@F).log; false; }
	$(PICTURE_SCALE) $(VIEW_LOGS)/$(@F) -colors 64 png8:$@

# ----------------------------------------------------------------------------
# Models and testbench
# ----------------------------------------------------------------------------

-include model/model.mk

bench: $(REGS)/design.json
	signoff run signoff/$(TOP)_regs.toml --only design,bench --out $(BUILD)/signoff_bench

# ----------------------------------------------------------------------------
# Rate change on the routed netlist
# ----------------------------------------------------------------------------

NETSIM       := $(BUILD)/netsim
NETSIM_SEEDS ?= 1 2 3
NETSIM_ARGS  ?=
NETSIM_CELLS := $(PLATFORM_DIR)/verilog/stdcell

# The ECO's bench holds the phases next to a stop at the register clock pins
# to the steady ones there, and the 0.5 ns limit to the root output only
NETSIM_BENCH := $(if $(filter eco match notch link regs,$(VARIANT)),$(ECO)/tb/netlist,tb/netlist)

# Each corner gets its SDF from the routed database and its extracted
# parasitics in a timer session of its own, then runs the bench with those
# delays from each random start. Every run goes on, and the target fails
# unless all pass.
netlist-rate-change: $(if $(filter eco match notch link regs,$(VARIANT)),$(ECO)/tb/netlist/netlist_tb.f)
	@mkdir -p $(NETSIM)
	python3 tb/netlist/cell_models.py --cells $(NETSIM_CELLS) --out $(NETSIM)/cells --list $(NETSIM)/cells.f
	@status=0; for corner in $(CORNERS); do \
	  libs="$(slow_libs)"; [ $$corner = fast ] && libs="$(fast_libs)"; \
	  out=$(NETSIM)/$$corner; rm -rf $$out; mkdir -p $$out; \
	  SDF_LIBS="$$libs" SDF_ODB=$(ROUTED_RESULTS)/6_final.odb SDF_SPEF=$(ROUTED_RESULTS)/6_final.spef \
	  SDF_SDC=flow/sdc/common.sdc SDF_OUT=$$out/$(TOP).sdf \
	  $(call pnr_script,flow/scripts/write_sdf.tcl,$$out/sdf.log) || { status=1; continue; }; \
	  for seed in $(NETSIM_SEEDS); do \
	    echo "---- $$corner, seed $$seed"; \
	    run=$$out/seed$$seed; mkdir -p $$run; ln -s ../$(TOP).sdf $$run/$(TOP).sdf; \
	    $(call netlist_run,$$run,$$corner,$(ROUTED_RESULTS)/6_final.v,$(NETSIM)/cells.f,$$seed,$(NETSIM_ARGS),$(NETSIM_BENCH)) \
	    || status=1; \
	  done; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one below.
EQ_DIR     := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equivalence
EQ_NETLIST ?= $(BUILD)/synth/$(TOP).v
EQ_STAGES  ?= $(BUILD)/synth/stages

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call eq_reference,$(EQ_DIR)/in/ref.v,$(EQ_DIR)/ref.log)
	python3 tools/strip_ports.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(eq_libs)|" $(eq_job_template) > $(EQ_DIR)/job.yaml
	$(call eq_run,$(EQ_DIR),$(EQ_DIR)/equivalence.log)

# The notch ECO's netlist against the matched ECO's, register by register.
# Every register keeps its name, and the pin buffers are the only new cells.
ECO_EQ_DIR := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/eco_equivalence

eco-equivalence: $(NOTCH_RESULTS)/6_final.gds
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in
	cp $(MATCH_RESULTS)/6_final.v $(ECO_EQ_DIR)/in/start.v
	cp $(NOTCH_RESULTS)/6_final.v $(ECO_EQ_DIR)/in/eco.v
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(eq_libs)|" tools/eqcheck_netlists.yaml > $(ECO_EQ_DIR)/job.yaml
	$(call eq_run,$(ECO_EQ_DIR),$(ECO_EQ_DIR)/equivalence.log)

# The link ECO's routed netlist against the patched RTL, with the stages of
# its synthesis as hints
link-equivalence: $(LINK_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(LINK_RESULTS)/6_final.v EQ_STAGES=$(FIX)/synth/stages \
	  RTL_FILES='$(FIX_RTL)'

# The register ECO's routed netlist, and the netlist that sign-off holds it
# against, each against the RTL with all three patches. The second is read
# from a copy, so that the sub-make does not rebuild it with this RTL list.
regs-equivalence: $(REGS_RESULTS)/6_final.gds $(REGS)/netlist/$(TOP).v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(REGS_RESULTS)/6_final.v EQ_STAGES=$(REGS)/synth/stages \
	  RTL_FILES='$(REGS_RTL)'
	cp $(REGS)/netlist/$(TOP).v $(REGS)/netlist/checked.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(REGS)/netlist/checked.v EQ_STAGES=$(REGS)/synth/stages \
	  RTL_FILES='$(REGS_RTL)'

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The hand-off views come first, since the sign-off compares the committed
# pin order with the one just built. The register ECO's layout, which is
# handed over, is signed off. The configurations of the earlier layouts judge
# them against the RTL of their own release and are run at it: cxlsa,
# cxlsa_eco, cxlsa_match and cxlsa_notch at release 1.6, cxlsa_link at 1.7.
# A release run compares its figures with runs/signoff.csv, so signoff-record
# writes that file from runs of its own on the same layouts, and it is
# committed before the release run. The release run holds the release bars:
# only the design's own bench counts for coverage and mutants, and the slow
# [[fault]] entries are planted too. The project's own scripts and the netlist
# run read the handed-over database, and go on even when the command fails.
# The area script reads the first global placement of release 1.2.
SIGNOFF_CONFIGS := $(TOP)_regs

# The project's own scripts read the layout's libraries from these, also
# where a [[fault]] of the sign-off command runs them
signoff signoff-record own: export OWN_LIBS_SLOW    = $(slow_libs)
signoff signoff-record own: export OWN_LIBS_TYPICAL = $(typical_libs)
signoff signoff-record own: export OWN_LIBS_FAST    = $(fast_libs)
signoff signoff-record own: export OWN_DESIGN       = $(REGS)/design.json

signoff-record: views
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --record --out $(BUILD)/signoff_$$config || status=1; \
	done; exit $$status

signoff: views
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --release --out $(BUILD)/signoff_$$config || status=1; \
	done; \
	OWN_RESULTS=$(ROUTED_RESULTS) AREA_DEF=$(RESULTS)/3_3_place_gp.def signoff/scripts/run_own.sh || status=1; \
	$(MAKE) --no-print-directory regs-equivalence || status=1; \
	$(MAKE) --no-print-directory netlist-rate-change || status=1; \
	exit $$status

# The project's own scripts alone, on the layouts as they stand
.PHONY: own
own:
	OWN_RESULTS=$(ROUTED_RESULTS) AREA_DEF=$(RESULTS)/3_3_place_gp.def signoff/scripts/run_own.sh

early: $(BUILD)/synth/$(TOP).v
	signoff run signoff/$(TOP).toml --early $(BUILD)/synth/$(TOP).v --out $(BUILD)/signoff_early_synth

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_DIR   := $(BUILD)/ci
CI_STEPS := ci-bench ci-tests ci-place ci-equivalence ci-early ci-floorplan
.PHONY: $(CI_STEPS)

# Every step runs, and the last line counts them
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "---- $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "---- $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench: $(REGS)/design.json
	signoff run signoff/$(TOP)_regs.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# pytest ends with 5 when it finds no test, which is no failure here
ci-tests:
	python3 -m pytest -q tests/; status=$$?; test $$status -eq 0 -o $$status -eq 5

# Tap cells have no function, so the netlist for the equivalence check
# leaves them out
TAP_CELLS := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL

# Through placement, then the router's own checks of each mode's constraints
ci-place: $(STAMPS)/flow.start
	$(FLOW_MAKE) 3_5_place_dp
	@mkdir -p $(CI_DIR)
	printf '%s\n' 'read_db $(RESULTS)/3_5_place_dp.odb' \
	  'write_def $(abspath $(CI_DIR))/placed.def' \
	  'write_verilog -remove_cells {$(TAP_CELLS)} $(abspath $(CI_DIR))/placed.v' \
	  > $(CI_DIR)/write_placed.tcl
	$(call pnr_script,$(CI_DIR)/write_placed.tcl,$(CI_DIR)/write_placed.log)
	status=0; for mode in func32 func16 shift; do \
	  $(call check_placed,$(RESULTS)/3_5_place_dp.odb,flow/sdc/$$mode.sdc,$(CI_DIR)/check_$$mode) \
	  || status=1; done; exit $$status

ci-equivalence:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(CI_DIR)/placed.v

ci-early:
	signoff run signoff/$(TOP).toml --early $(CI_DIR)/placed.def --out $(BUILD)/signoff_early

ci-floorplan:
	python3 flow/check_floorplan.py $(CI_DIR)/placed.def

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/eco $(BUILD)/fix $(BUILD)/views $(BUILD)/equivalence $(BUILD)/netsim $(STAMPS)

FORCE:
