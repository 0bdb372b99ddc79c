# ============================================================================
# tools.mk : commands of the synthesis, layout and equivalence tools
# ============================================================================

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr
EQCHECK := eqcheck

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
ASAP7     := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_LEF := $(ASAP7)/lef

# SS Liberty of every threshold voltage, RVT first
ASAP7_SS_LIBS := $(foreach vt,RVT LVT SLVT, \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
ASAP7_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

macro_libs = $(foreach macro,$(1),$(ASAP7_LIB)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(ASAP7_LEF)/$(macro).lef)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,top,rtl files,sdc,out dir,macros,black boxes)
define synthesize
	mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_CELL_LIBS="$(ASAP7_SS_LIBS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(5))" \
	SYNTH_LEFS="$(ASAP7_LEFS) $(call macro_lefs,$(5))" SYNTH_BLACKBOXES="$(6)" \
	SYNTH_THREADS=$(THREADS) SYNTH_CLOCK_GATING=$(CLOCK_GATING) \
	taskset -c $(CPUS) $(GATESYN) tools/synth.tcl > $(4)/synth.log 2>&1 \
	    || { tail -20 $(4)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(4)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stock flow runs on the router's own executable with the synthesized
# netlist. Its steps are named explicitly, so the project's stamps decide
# what is rebuilt.
# $(call layout,config,work dir,netlist,sdc,steps)
define layout
	mkdir -p $(2)/results/asap7/$(notdir $(basename $(3)))/base
	cp $(3) $(2)/results/asap7/$(notdir $(basename $(3)))/base/1_2_yosys.v
	cp $(4) $(2)/results/asap7/$(notdir $(basename $(3)))/base/1_2_yosys.sdc
	taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(1) WORK_HOME=$(2) PROJECT_ROOT=$(CURDIR) \
	    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) $(5)
endef

# A Tcl script in the flow's environment, on a saved stage
# $(call layout_script,config,work dir,script,log name)
define layout_script
	taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(1) WORK_HOME=$(2) PROJECT_ROOT=$(CURDIR) \
	    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	    run RUN_SCRIPT=$(CURDIR)/$(3) RUN_LOG_NAME_STEM=$(4)
endef

comma := ,
space := $(subst ,, )

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The reference is the RTL without the scan outputs, which it ties low. The
# netlist loses them too and is proved with scan_en held at 0. The checker
# refuses inputs in its working folder and paths through links, so it runs
# in the real folder with its inputs one folder below.
# $(call prove,top,rtl files,netlist,stages dir,macros,work dir)
define prove
	rm -rf $(6) && mkdir -p $(6)/in
	$(GATESYN) ref --top $(1) --lib $(firstword $(ASAP7_SS_LIBS)) $(addprefix --lib ,$(wordlist 2,99,$(ASAP7_SS_LIBS)) $(call macro_libs,$(5))) \
	    --remove-port scan_out -o $(6)/in/reference.v --findings $(6)/in/reference.found $(2) > $(6)/ref.log 2>&1 \
	    || { tail -20 $(6)/ref.log; exit 1; }
	python3 flow/common/drop_ports.py --top $(1) --port scan_out $(3) $(6)/in/netlist.v
	cp -r $(4) $(6)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(ASAP7_SS_LIBS) $(call macro_libs,$(5))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)' $(6)/in/reference.found && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; } > $(6)/job.yaml
	cd $$(realpath $(6)) && taskset -c $(CPUS) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
endef
