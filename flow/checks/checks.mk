# =============================================================================
# checks.mk : own checks of the tile and the top
# =============================================================================
# Included by the root Makefile after the tile and top rules. Every input is a
# variable, so that a check can be pointed at an earlier stage, for example
#   make check-utilization CHECK_TILE_DEF=build/tile/refit_tile.placed.def

include tools/checks.mk

PYTHON       ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM
TILE_DESIGN  ?= refit_tile
TILE_BUILD   ?= build/tile
TOP_DESIGN   ?= esker_trf

CHECKS       := flow/checks
CHECKS_BUILD := build/checks

.PHONY: checks check-utilization check-slvt check-channels check-clock-insertion check-clock-slew \
        check-flat-timing check-capture check-scan-enable check-slice check-scan check-scan-tile check-scan-top \
        check-xcheck check-xcheck-rtl check-xcheck-netlist check-spares

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The final views are those that the sign-off run exports for each level.
CHECK_TILE_OUT     ?= build/signoff/$(TILE_DESIGN)
CHECK_TOP_OUT      ?= build/signoff/$(TOP_DESIGN)
CHECK_TILE_NETLIST ?= $(CHECK_TILE_OUT)/layout/final.v
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_OUT)/layout/final.v
CHECK_TILE_DEF     ?= $(CHECK_TILE_OUT)/layout/final.def
CHECK_TOP_DEF      ?= $(CHECK_TOP_OUT)/layout/final.def
CHECK_TILE_LEF     ?= $(TILE_BUILD)/$(TILE_DESIGN).lef
CHECK_SLOTS        ?= $(TILE_BUILD)/slice_slots.tsv

CHECK_SLOW_CORNER  ?= SS
CHECK_FAST_CORNER  ?= FF
CHECK_CORNERS      := $(CHECK_SLOW_CORNER) $(CHECK_FAST_CORNER)
check_spef          = $(1)/parasitics/$(2).spef

CHECK_FUNC_SDC     ?= constraints/$(TOP_DESIGN).func.sdc
CHECK_SHIFT_SDC    ?= constraints/$(TOP_DESIGN).shift.sdc

# Output of the divider's select cell, the root of the control clock tree
CHECK_DIVIDED_ROOT ?= u_clock_divider.u_select/Y

# -----------------------------------------------------------------------------
# Libraries and models
# -----------------------------------------------------------------------------
CHECK_LEFS        ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_LEFS  ?= $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
CHECK_MACRO_LIBS  ?= $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib

# $(call check_libs,CORNER): every threshold flavour at the corner, then the SRAMs
check_libs = $(foreach vt,R L SL,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) $(CHECK_MACRO_LIBS)

CHECK_CELL_MODELS ?= $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
                     asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                     asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CHECK_SRAM_MODELS ?= sim/fakeram_256x64.sv sim/fakeram7_64x28.sv
CHECK_WRAPPERS    := $(CHECKS_BUILD)/cell_wrappers.v

$(CHECK_WRAPPERS): $(CHECKS)/cell_wrappers.py $(CHECKS)/verilog_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) $(CHECKS)/cell_wrappers.py --models $(CHECK_CELL_MODELS) --out $@

# $(call need,FILES): stop with the name of the first input that is missing
need = @for file in $(1); do test -r $$file || { echo "missing input: $$file"; exit 1; }; done

# -----------------------------------------------------------------------------
# Utilization, SLVT share, channels, slice placement
# -----------------------------------------------------------------------------
check-utilization:
	$(call need,$(CHECK_TILE_DEF))
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(PYTHON) $(CHECKS)/utilization.py --def $(CHECK_TILE_DEF) --lef $(CHECK_LEFS) \
	    --limit 58 | tee $(CHECKS_BUILD)/utilization.rpt

# The top's share counts its own cells, so the tiles are left to their level.
check-slvt:
	$(call need,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST))
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; { \
	    $(PYTHON) $(CHECKS)/slvt_share.py --netlist $(CHECK_TILE_NETLIST) --top $(TILE_DESIGN) --limit 32 && \
	    $(PYTHON) $(CHECKS)/slvt_share.py --netlist $(CHECK_TOP_NETLIST) --top $(TOP_DESIGN) \
	        --stop $(TILE_DESIGN) --limit 32; } | tee $(CHECKS_BUILD)/slvt_share.rpt

check-channels:
	$(call need,$(CHECK_TOP_DEF) $(CHECK_TILE_LEF))
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(PYTHON) $(CHECKS)/channel_width.py --def $(CHECK_TOP_DEF) \
	    --lef $(CHECK_LEFS) $(CHECK_MACRO_LEFS) $(CHECK_TILE_LEF) --block $(TILE_DESIGN) --count 8 \
	    --limit 12 | tee $(CHECKS_BUILD)/channel_width.rpt

check-slice:
	$(call need,$(CHECK_SLOTS) $(CHECK_TILE_DEF))
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; $(PYTHON) $(CHECKS)/slice_check.py --slots $(CHECK_SLOTS) --def $(CHECK_TILE_DEF) \
	    --distance 1.0 --min-share 98 | tee $(CHECKS_BUILD)/slice_check.rpt

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Spares that an ECO has taken are listed one a line, and left out of the
# tie and load test and of the distances.
CHECK_SPARES_USED_TILE ?=
CHECK_SPARES_USED_TOP  ?=

check-spares:
	$(call need,$(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(CHECK_TILE_LEF))
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; { \
	    $(PYTHON) $(CHECKS)/spare_cells.py --def $(CHECK_TILE_DEF) --lef $(CHECK_LEFS) --top $(TILE_DESIGN) \
	        --prefix tile --min-spares 500 --area-limit 70 --distance-limit 25 --judged NAND2 NOR2 INV SDFH \
	        $(if $(CHECK_SPARES_USED_TILE),--used $(CHECK_SPARES_USED_TILE)); tile=$$?; \
	    $(PYTHON) $(CHECKS)/spare_cells.py --def $(CHECK_TOP_DEF) \
	        --lef $(CHECK_LEFS) $(CHECK_MACRO_LEFS) $(CHECK_TILE_LEF) --top $(TOP_DESIGN) \
	        --prefix top --min-spares 200 --distance-limit 40 --judged NAND2 NOR2 INV SDFH --share-limit 2 \
	        $(if $(CHECK_SPARES_USED_TOP),--used $(CHECK_SPARES_USED_TOP)); top=$$?; \
	    exit $$(( tile > top ? tile : top )); } | tee $(CHECKS_BUILD)/spare_cells.rpt

# -----------------------------------------------------------------------------
# Flat timing sessions
# -----------------------------------------------------------------------------
# Both routed netlists are linked under the top, each with its own level's
# parasitics, in one session for each mode and corner.
TIMING_BUILD := $(CHECKS_BUILD)/timing

# $(call timing_session,MODE,CORNER,CONSTRAINTS[,FROM PORT])
define timing_session
$(TIMING_BUILD)/$(1)_$(2)/timing.tsv: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) \
        $(call check_spef,$(CHECK_TILE_OUT),$(2)) $(call check_spef,$(CHECK_TOP_OUT),$(2)) \
        $(3) $(CHECK_SHIFT_SDC) $(CHECKS)/flat_timing.tcl
	@rm -rf $$(@D) && mkdir -p $$(@D)
	export TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_OUT=$$(@D) TIMING_SDC=$(3) TIMING_FROM=$(4) \
	    CAPTURE_SHIFT_SDC=$(CHECK_SHIFT_SDC) \
	    TIMING_LEFS="$(CHECK_LEFS) $(CHECK_MACRO_LEFS)" TIMING_LIBS="$$(call check_libs,$(2))" \
	    TIMING_NETLISTS="$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)" TIMING_TOP=$(TOP_DESIGN) \
	    TIMING_DIVIDED_ROOT=$(CHECK_DIVIDED_ROOT) \
	    TIMING_SPEF=$(call check_spef,$(CHECK_TOP_OUT),$(2)) TIMING_BLOCK=$(TILE_DESIGN) \
	    TIMING_BLOCK_SPEF=$(call check_spef,$(CHECK_TILE_OUT),$(2)); \
	$$(call run_timing_session,$$(@D)/session.log)
endef

$(foreach corner,$(CHECK_CORNERS),$(eval $(call timing_session,func,$(corner),$(CHECK_FUNC_SDC))))
$(foreach corner,$(CHECK_CORNERS),$(eval $(call timing_session,shift,$(corner),$(CHECK_SHIFT_SDC))))
$(foreach corner,$(CHECK_CORNERS),$(eval $(call timing_session,capture,$(corner),$(CHECKS)/capture_mode.tcl)))
$(foreach corner,$(CHECK_CORNERS),$(eval $(call timing_session,enable,$(corner),$(CHECKS)/scan_enable_mode.tcl,scan_en)))

timing_sessions_at = $(foreach mode,$(1),$(foreach corner,$(2),$(TIMING_BUILD)/$(mode)_$(corner)))
timing_sessions    = $(call timing_sessions_at,$(1),$(CHECK_CORNERS))

# -----------------------------------------------------------------------------
# Clock insertion, skew and slew
# -----------------------------------------------------------------------------
# The divider register sits on an early tap of the trunk by design, so that
# the divided clock lands at the core clock's mean arrival. It is held to the
# insertion limit but left out of the skew. In shift the control registers
# take clk through the divider's bypass, on the same tree, and keep the
# divided clock's limit.
CHECK_DIVIDER_SINK ?= *u_divider_reg/CLK
# The spare flops hang on the nearest leaf of their clock. Their arrivals
# are listed apart, and the insertion and skew are given again for the logic
# registers alone, which the release figures compare, since a change that
# takes a spare flop is timed by the ECO stage.
CHECK_SPARE_FLOPS ?= spare_*_flop_*/CLK

check-clock-insertion: $(addsuffix /timing.tsv,$(call timing_sessions_at,func shift,$(CHECK_SLOW_CORNER)))
	set -o pipefail; $(PYTHON) $(CHECKS)/clock_insertion.py \
	    --session $(call timing_sessions_at,func shift,$(CHECK_SLOW_CORNER)) \
	    --limit 595 --divided-limit 714 --skew-limit 100 --block-skew-limit 80 \
	    --skew-exclude '$(CHECK_DIVIDER_SINK)' --apart '$(CHECK_SPARE_FLOPS)' | tee $(CHECKS_BUILD)/clock_insertion.rpt

check-clock-slew: $(addsuffix /timing.tsv,$(call timing_sessions,func shift))
	set -o pipefail; $(PYTHON) $(CHECKS)/clock_slew.py --session $(call timing_sessions,func shift) \
	    | tee $(CHECKS_BUILD)/clock_slew.rpt

# -----------------------------------------------------------------------------
# Flat setup and hold, and scan capture
# -----------------------------------------------------------------------------
# Uncertainty and OCV of the specification, which every session must carry
CHECK_MARGINS := --setup-uncertainty 27 --hold-uncertainty 8 --ocv-pct 5

check-flat-timing: $(addsuffix /timing.tsv,$(call timing_sessions,func shift))
	set -o pipefail; $(PYTHON) $(CHECKS)/flat_slack.py --session $(call timing_sessions,func shift) \
	    $(CHECK_MARGINS) | tee $(CHECKS_BUILD)/flat_timing.rpt

check-capture: $(addsuffix /timing.tsv,$(call timing_sessions,capture))
	set -o pipefail; $(PYTHON) $(CHECKS)/flat_slack.py --session $(call timing_sessions,capture) \
	    $(CHECK_MARGINS) | tee $(CHECKS_BUILD)/capture_timing.rpt

# Scan enable, from its port to every scan flop and clock gate, at the test
# clock and the port budget of the shift constraints
check-scan-enable: $(addsuffix /timing.tsv,$(call timing_sessions,enable))
	set -o pipefail; $(PYTHON) $(CHECKS)/flat_slack.py --session $(call timing_sessions,enable) \
	    $(CHECK_MARGINS) | tee $(CHECKS_BUILD)/scan_enable_timing.rpt

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
# $(call scan_shift,LEVEL,TOP,NETLISTS,CHAINS,HOLDS)
define scan_shift
check-scan-$(1): $(CHECK_WRAPPERS)
	$$(call need,$(3))
	@mkdir -p $(CHECKS_BUILD)/scan_$(1)
	set -o pipefail; $(PYTHON) $(CHECKS)/scan_chains.py --netlist $(3) --top $(2) \
	    --models $(CHECK_CELL_MODELS) --chains $(4) --hold $(5) --out $(CHECKS_BUILD)/scan_$(1) \
	    | tee $(CHECKS_BUILD)/scan_$(1)/chains.rpt
	$$(call run_check_simulation,scan_shift_tb,$(CHECKS_BUILD)/scan_$(1)/scan_shift_tb.sv $(3) \
	    $(CHECK_SRAM_MODELS) $(CHECK_WRAPPERS) $(CHECK_CELL_MODELS),$(CHECKS_BUILD)/scan_$(1)/shift.log)
endef

$(eval $(call scan_shift,tile,$(TILE_DESIGN),$(CHECK_TILE_NETLIST),4,rst_n=1))
$(eval $(call scan_shift,top,$(TOP_DESIGN),$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),36,rst_n=1 ctrl_rst_n=1))

check-scan: check-scan-tile check-scan-top

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
# The RTL instantiates kit cells for the clock divider and the clock gates,
# so the cell models come in at both levels.
XCHECK_RTL_FILES ?= $(TOP_RTL_FILES)

check-xcheck-rtl: $(CHECK_WRAPPERS)
	$(call need,designs/$(TOP_DESIGN).json)
	@mkdir -p $(CHECKS_BUILD)/xcheck
	$(call run_check_simulation,reset_xcheck_tb,$(XCHECK_RTL_FILES) $(CHECK_SRAM_MODELS) \
	    $(CHECK_WRAPPERS) $(CHECK_CELL_MODELS) tb/reset_xcheck_tb.sv,$(CHECKS_BUILD)/xcheck/rtl.log)

check-xcheck-netlist: $(CHECK_WRAPPERS)
	$(call need,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST))
	@mkdir -p $(CHECKS_BUILD)/xcheck
	$(call run_check_simulation,reset_xcheck_tb,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) \
	    $(CHECK_SRAM_MODELS) $(CHECK_WRAPPERS) $(CHECK_CELL_MODELS) tb/reset_xcheck_tb.sv, \
	    $(CHECKS_BUILD)/xcheck/netlist.log)

check-xcheck: check-xcheck-rtl check-xcheck-netlist

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
# Each check runs in a make of its own, so that one failure does not stop the
# others, under a time limit. The timing sessions are made by the first check
# that needs them and count in its time.
CHECK_NAMES   := utilization slvt channels slice clock-insertion clock-slew flat-timing capture \
                 scan-enable scan-tile scan-top xcheck-rtl xcheck-netlist spares
CHECK_TIMEOUT ?= 3600
CHECK_RUNS    := $(CHECKS_BUILD)/runs

checks:
	@rm -rf $(CHECK_RUNS) && mkdir -p $(CHECK_RUNS)
	@for name in $(CHECK_NAMES); do \
	    start=$$(date +%s); \
	    timeout -k 60 $(CHECK_TIMEOUT) $(MAKE) --no-print-directory check-$$name \
	        > $(CHECK_RUNS)/$$name.log 2>&1; \
	    status=$$?; \
	    echo "$$status $$(( $$(date +%s) - start ))" > $(CHECK_RUNS)/$$name.status; \
	    echo "check-$$name: exit $$status after $$(( $$(date +%s) - start )) s"; \
	done
	$(PYTHON) $(CHECKS)/figures.py --runs $(CHECK_RUNS) --checks $(CHECK_NAMES) --out $(CHECKS_BUILD)/figures.tsv
