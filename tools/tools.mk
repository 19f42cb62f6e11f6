# =============================================================================
# tools.mk : tool executables, options and run commands
# =============================================================================

# -----------------------------------------------------------------------------
# Executables
# -----------------------------------------------------------------------------
SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= laypnr
EQUIV_TOOL   ?= eqcheck
SIM_TOOL     ?= poppy

TOOL_THREADS ?= 6

# Version lines, hashed into every stage stamp so that a new tool reruns the flow
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1; $(LAYOUT_TOOL) --version 2>&1 | head -1; \
                         $(EQUIV_TOOL) --version 2>&1)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
TILE_SYNTH_SCRIPT = tools/tile_synth.tcl

# The tool writes its run record beside the log; exit 0 means the run ended clean.
define run_synthesis
$(SYNTH_TOOL) --run-record $(2).json $(1) > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# Stage scripts source the hook of their own name from LAYOUT_HOOKS if present.
LAYOUT_HOOKS = tools/hooks

define run_layout
LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -no_splash -exit $(1) \
    > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Hand-off constraints
# -----------------------------------------------------------------------------
# $(call run_handoff_session,SCRIPT,LOG): one timing session, set up by the
# HANDOFF_* variables in the environment. A Tcl error ends the tool with 1.
define run_handoff_session
$(LAYOUT_TOOL) -threads $(TOOL_THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Warnings that may be raised while the constraints are read. STA-3793 says
# that the case analysis of scan_en at the top stops at the tile's timing
# model, which keeps the arcs of both modes timed.
HANDOFF_ACCEPTED := STA-3793

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
EQUIV_TILE_JOB = tools/tile_eqcheck.yaml

comma := ,
space := $(eval) $(eval)
EQUIV_LIBS = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SLOW_LIBS)))]

# Word-level reference of the RTL: $(call run_reference_KIND,TOP,FILES,OUT).
# Array bits are named as the synthesis reads them (-arrays bits), and the
# placed netlist's scan outputs are left out of the comparison.
define run_reference_synth
$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --names slang --findings $(3).found \
    -o $(3) $(2) > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }
endef

define run_reference_placed
$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --names slang --findings $(3).found \
    --remove-port scan_out -o $(3) $(2) > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }
endef

# Netlist under test: $(call prepare_netlist_KIND,NETLIST,OUT)
define prepare_netlist_synth
cp $(1) $(2)
endef

define prepare_netlist_placed
sed -e '/^    scan_out,$$/d' -e 's/^ output \[3:0\] scan_out;/ wire [3:0] scan_out;/' $(1) > $(2)
endef

# Job file: $(call write_job_KIND,TOP,OUT); scan shift is held off in the placed netlist.
define write_job_synth
sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@THREADS@|$(TOOL_THREADS)|' \
    $(EQUIV_TILE_JOB) > $(2)
endef

define write_job_placed
$(call write_job_synth,$(1),$(2)) && echo 'constants: {scan_en: 0}' >> $(2)
endef

# $(call run_equivalence,FOLDER,LOG): only exit 0 is a pass
define run_equivalence
cd $(1) && $(EQUIV_TOOL) --config job.yaml > $(2) 2>&1; status=$$?; tail -3 $(2); exit $$status
endef
