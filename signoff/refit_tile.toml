# ESKER-TRF refit tile: sign-off configuration

include = "signoff/refit_tile.limits.toml"
design  = "designs/refit_tile.json"

[files]
synth = "build/tile/synth/refit_tile.v"
def   = "build/tile/refit_tile.final.def"
gds   = "build/tile/refit_tile.gds"

[[mode]]
name = "func"
sdc  = ["constraints/refit_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/refit_tile.shift.sdc"]

# Port budgets of the tile, which the top's spine and macros must keep. The
# data and control ports are registered on both sides of the boundary, and
# the spine wire between the registers takes 60% of the period.
[[timing.port]]
name       = ["trk_*", "res_*", "cfg_*", "tload_*", "rst_n", "bank_ce", "bank_we", "bank_addr*",
              "bank_wdata*", "mtab_ce", "mtab_we", "mtab_addr*", "mtab_wdata*"]
modes      = ["func"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# read data from the stub bank and material table macros
[[timing.port]]
name       = ["bank_rdata*", "mtab_rdata*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# scan ports as at the top, and every port in scan shift
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# the clock port
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan flops and chains that the layout adds
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"

# memories of the top, which the top's testbench runs around the tile
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode selects the control clock at the top; the tile has no second clock, and its clock gates take scan_en as their test enable"
