# =============================================================================
# checks.mk : timer and simulator runs of the project's own checks
# =============================================================================

LAYOUT_TOOL   ?= laypnr
SIM_TOOL      ?= poppy
CHECK_THREADS ?= 3

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# $(call run_timing_session,LOG): one mode at one corner, set up by the
# TIMING_* variables in the environment. A Tcl error ends the tool with 1.
define run_timing_session
$(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_init -no_splash -exit flow/checks/flat_timing.tcl \
    > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# $(call run_check_simulation,TOP,FILES,LOG): four-state simulation, which
# ends with 1 on $error. The testbench's last line is its figure, and a run
# that ends without a passing figure fails too.
define run_check_simulation
$(SIM_TOOL) sim $(2) --top $(1) -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    > $(3) 2>&1; status=$$?; \
    grep -E '^[a-z_]+ [0-9]+ limit 0 (PASS|FAIL)$$' $(3) || tail -20 $(3); \
    if [ $$status -eq 0 ] && ! grep -qE ' limit 0 PASS$$' $(3); then status=1; fi; \
    exit $$status
endef
