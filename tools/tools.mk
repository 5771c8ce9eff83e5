# ============================================================================
# tools.mk  Synthesis, layout, simulation and equivalence commands
# ============================================================================

SYNTH_EXE   := gatesyn
PNR_EXE     := $(shell command -v laypnr)
SIM_EXE     := poppy
EQCHECK_EXE := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT first, since the first library sets the units; SLVT only on request
SYNTH_VT      ?= LVT RVT
SYNTH_THREADS ?= 4

lib_dir     := $(PLATFORM_DIR)/lib/NLDM
macro_libs  := $(foreach m,$(MACROS),$(lib_dir)/$(m).lib)
synth_libs  := $(foreach vt,$(SYNTH_VT),\
                 $(lib_dir)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(lib_dir)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
               $(macro_libs)
synth_lefs  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
               $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# $(call synthesize,netlist,stage folder,depth,log)
synthesize = PLATFORM_DIR='$(PLATFORM_DIR)' SYNTH_TOP='$(TOP)' SYNTH_RTL='$(RTL_FILES)' \
             SYNTH_SDC='$(SYNTH_SDC)' SYNTH_LIBS='$(synth_libs)' SYNTH_LEFS='$(synth_lefs)' \
             SYNTH_NETLIST='$(1)' SYNTH_STAGES='$(2)' XFIFO_DEPTH='$(3)' \
             SYNTH_THREADS='$(SYNTH_THREADS)' \
             $(SYNTH_EXE) tools/synth.tcl > $(4) 2>&1 || { tail -30 $(4); false; }

# $(call count_cells,netlist,report)
count_cells = $(SYNTH_EXE) counts --top $(TOP) $(foreach l,$(synth_libs),--lib $(l)) -o $(2) $(1) \
              > $(2).log 2>&1 || { cat $(2).log; false; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stock flow runs on the place-and-route tool, from the netlist above.
# Its hold repair by default also pads ends that already meet the margin,
# which on global routes put two to four delay cells on ends with 5 to 15 ps
# in hand; -hold_missed_only keeps it to the ends that miss.
flow_tool = OPENROAD_EXE=$(PNR_EXE) HOLD_REPAIR_ARGS=-hold_missed_only

check_libs := $(foreach vt,LVT RVT SLVT,\
                $(lib_dir)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(lib_dir)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(macro_libs)

# $(call check_placed,odb,sdc,record stem): the run record decides
check_placed = PLACED_ODB="$(1)" CHECK_SDC="$(2)" CHECK_LIBS='$(check_libs)' \
               $(PNR_EXE) -no_splash -threads 4 --run-record "$(3).json" --no-guess \
               -exit tools/check_placed.tcl > "$(3).log" 2>&1 || { tail -8 "$(3).log"; false; }

# $(call eco_route,flow make,log): eco.tcl inside the stock flow's settings.
# The run target pipes its log through tee, so the log and the new database
# decide the outcome.
eco_route = $(1) run RUN_SCRIPT=$(abspath tools/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > $(2) 2>&1; \
            if grep -q '^Error' $(2); then tail -20 $(2); false; fi && test -s $(RESULTS)/5_4_eco.odb

# $(call pnr_script,script,log)
pnr_script = $(PNR_EXE) -no_splash -threads 4 -exit $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call eq_reference,reference,log): the RTL as the checker reads it
eq_reference = $(SYNTH_EXE) ref --top $(TOP) -G XFIFO_DEPTH=$(XFIFO_DEPTH) \
               $(foreach l,$(synth_libs),--lib $(l)) --remove-port scan_out \
               -o $(1) $(RTL_FILES) > $(2) 2>&1 || { tail -30 $(2); false; }

comma  := ,
eq_libs = $(subst ' ','$(comma) ',$(strip $(foreach l,$(check_libs),'$(l)')))

# Job template of the checker, filled in by the Makefile
eq_job_template = tools/eqcheck.yaml

# $(call eq_run,folder,log): run inside the real folder, inputs one below
eq_run = cd $(1) && $(EQCHECK_EXE) --config job.yaml > $(2) 2>&1; status=$$?; \
         tail -5 $(2); exit $$status

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate,file list,top,seed,log)
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); false; }

# $(call netlist_run,corner folder,corner,netlist,cell list,seed,plusargs,bench folder):
# the routed netlist with the folder's SDF, judged by netsim_check.py
netlist_run = NETSIM_OUT=$(1) NETSIM_CORNER=$(2) NETSIM_NETLIST=$(3) NETSIM_CELL_LIST=$(4) \
              NETSIM_SEED=$(5) NETSIM_EXTRA='$(6)' NETSIM_DESIGN=$(TOP) \
              NETSIM_BENCH=$(7)/netlist_tb.f NETSIM_WAIVERS=$(7)/async_checks.txt \
              tools/netsim_run.sh
