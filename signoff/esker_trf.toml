# =============================================================================
# esker_trf.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/esker_trf.limits.toml"
design  = "designs/esker_trf.json"

[files]
synth = "build/top/synth/esker_trf.v"
def   = "build/top/esker_trf.final.def"
gds   = "build/top/esker_trf.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/esker_trf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/esker_trf.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# The kit ships no simulation model of this SRAM.
[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# The tile is hardened apart, and its RTL stays among the design's files.
[[macro]]
name = "refit_tile"
lef  = "build/tile/refit_tile.lef"
gds  = "build/tile/refit_tile.gds"
lib  = { slow = "build/tile/refit_tile.slow.lib", typical = "build/tile/refit_tile.typical.lib", fast = "build/tile/refit_tile.fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched after global placement"

# -----------------------------------------------------------------------------
# Unread inputs
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words and address bits [1:0] are ignored (Interface specification, section 6.1)"

# Bits [255:234] lie in the reserved field [255:224] of beat 0 and in the
# reserved bits [63:42] of stub 5 in beat 1, so no field of either beat uses them.
[[allow]]
what   = "unread_input"
names  = [
    "s_axis_tdata[234]", "s_axis_tdata[235]", "s_axis_tdata[236]", "s_axis_tdata[237]", "s_axis_tdata[238]",
    "s_axis_tdata[239]", "s_axis_tdata[240]", "s_axis_tdata[241]", "s_axis_tdata[242]", "s_axis_tdata[243]",
    "s_axis_tdata[244]", "s_axis_tdata[245]", "s_axis_tdata[246]", "s_axis_tdata[247]", "s_axis_tdata[248]",
    "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]", "s_axis_tdata[253]",
    "s_axis_tdata[254]", "s_axis_tdata[255]",
]
reason = "reserved in both beats of a track and ignored (Interface specification, sections 2.1 and 2.3)"

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer on clk whose output is the synchronous reset of its domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["shift"]
reason = "in scan shift the synchronizers' second stages load their scan input, so no reset passes them"

# -----------------------------------------------------------------------------
# Power feed
# -----------------------------------------------------------------------------
# Feed points on a square grid of the feed pitch along each net's M9 straps,
# written by flow/top/feed_points.py from the placed layout.
[power]
sources.VDD = [
    ["M9", 34.2, 34.2],
    ["M9", 34.2, 74.2],
    ["M9", 34.2, 114.2],
    ["M9", 34.2, 154.2],
    ["M9", 34.2, 194.2],
    ["M9", 34.2, 234.2],
    ["M9", 34.2, 274.2],
    ["M9", 74.2, 34.2],
    ["M9", 74.2, 74.2],
    ["M9", 74.2, 114.2],
    ["M9", 74.2, 154.2],
    ["M9", 74.2, 194.2],
    ["M9", 74.2, 234.2],
    ["M9", 74.2, 274.2],
    ["M9", 114.2, 34.2],
    ["M9", 114.2, 74.2],
    ["M9", 114.2, 114.2],
    ["M9", 114.2, 154.2],
    ["M9", 114.2, 194.2],
    ["M9", 114.2, 234.2],
    ["M9", 114.2, 274.2],
    ["M9", 154.2, 34.2],
    ["M9", 154.2, 74.2],
    ["M9", 154.2, 114.2],
    ["M9", 154.2, 154.2],
    ["M9", 154.2, 194.2],
    ["M9", 154.2, 234.2],
    ["M9", 154.2, 274.2],
    ["M9", 194.2, 34.2],
    ["M9", 194.2, 74.2],
    ["M9", 194.2, 114.2],
    ["M9", 194.2, 154.2],
    ["M9", 194.2, 194.2],
    ["M9", 194.2, 234.2],
    ["M9", 194.2, 274.2],
    ["M9", 234.2, 34.2],
    ["M9", 234.2, 74.2],
    ["M9", 234.2, 114.2],
    ["M9", 234.2, 154.2],
    ["M9", 234.2, 194.2],
    ["M9", 234.2, 234.2],
    ["M9", 234.2, 274.2],
    ["M9", 274.2, 34.2],
    ["M9", 274.2, 74.2],
    ["M9", 274.2, 114.2],
    ["M9", 274.2, 154.2],
    ["M9", 274.2, 194.2],
    ["M9", 274.2, 234.2],
    ["M9", 274.2, 274.2],
    ["M9", 314.2, 34.2],
    ["M9", 314.2, 74.2],
    ["M9", 314.2, 114.2],
    ["M9", 314.2, 154.2],
    ["M9", 314.2, 194.2],
    ["M9", 314.2, 234.2],
    ["M9", 314.2, 274.2],
    ["M9", 354.2, 34.2],
    ["M9", 354.2, 74.2],
    ["M9", 354.2, 114.2],
    ["M9", 354.2, 154.2],
    ["M9", 354.2, 194.2],
    ["M9", 354.2, 234.2],
    ["M9", 354.2, 274.2],
    ["M9", 394.2, 34.2],
    ["M9", 394.2, 74.2],
    ["M9", 394.2, 114.2],
    ["M9", 394.2, 154.2],
    ["M9", 394.2, 194.2],
    ["M9", 394.2, 234.2],
    ["M9", 394.2, 274.2],
    ["M9", 434.2, 34.2],
    ["M9", 434.2, 74.2],
    ["M9", 434.2, 114.2],
    ["M9", 434.2, 154.2],
    ["M9", 434.2, 194.2],
    ["M9", 434.2, 234.2],
    ["M9", 434.2, 274.2],
    ["M9", 474.2, 34.2],
    ["M9", 474.2, 74.2],
    ["M9", 474.2, 114.2],
    ["M9", 474.2, 154.2],
    ["M9", 474.2, 194.2],
    ["M9", 474.2, 234.2],
    ["M9", 474.2, 274.2],
    ["M9", 514.2, 34.2],
    ["M9", 514.2, 74.2],
    ["M9", 514.2, 114.2],
    ["M9", 514.2, 154.2],
    ["M9", 514.2, 194.2],
    ["M9", 514.2, 234.2],
    ["M9", 514.2, 274.2],
    ["M9", 554.2, 34.2],
    ["M9", 554.2, 74.2],
    ["M9", 554.2, 114.2],
    ["M9", 554.2, 154.2],
    ["M9", 554.2, 194.2],
    ["M9", 554.2, 234.2],
    ["M9", 554.2, 274.2],
    ["M9", 594.2, 34.2],
    ["M9", 594.2, 74.2],
    ["M9", 594.2, 114.2],
    ["M9", 594.2, 154.2],
    ["M9", 594.2, 194.2],
    ["M9", 594.2, 234.2],
    ["M9", 594.2, 274.2],
]
sources.VSS = [
    ["M9", 14.2, 14.2],
    ["M9", 14.2, 54.2],
    ["M9", 14.2, 94.2],
    ["M9", 14.2, 134.2],
    ["M9", 14.2, 174.2],
    ["M9", 14.2, 214.2],
    ["M9", 14.2, 254.2],
    ["M9", 14.2, 294.2],
    ["M9", 54.2, 14.2],
    ["M9", 54.2, 54.2],
    ["M9", 54.2, 94.2],
    ["M9", 54.2, 134.2],
    ["M9", 54.2, 174.2],
    ["M9", 54.2, 214.2],
    ["M9", 54.2, 254.2],
    ["M9", 54.2, 294.2],
    ["M9", 94.2, 14.2],
    ["M9", 94.2, 54.2],
    ["M9", 94.2, 94.2],
    ["M9", 94.2, 134.2],
    ["M9", 94.2, 174.2],
    ["M9", 94.2, 214.2],
    ["M9", 94.2, 254.2],
    ["M9", 94.2, 294.2],
    ["M9", 134.2, 14.2],
    ["M9", 134.2, 54.2],
    ["M9", 134.2, 94.2],
    ["M9", 134.2, 134.2],
    ["M9", 134.2, 174.2],
    ["M9", 134.2, 214.2],
    ["M9", 134.2, 254.2],
    ["M9", 134.2, 294.2],
    ["M9", 174.2, 14.2],
    ["M9", 174.2, 54.2],
    ["M9", 174.2, 94.2],
    ["M9", 174.2, 134.2],
    ["M9", 174.2, 174.2],
    ["M9", 174.2, 214.2],
    ["M9", 174.2, 254.2],
    ["M9", 174.2, 294.2],
    ["M9", 214.2, 14.2],
    ["M9", 214.2, 54.2],
    ["M9", 214.2, 94.2],
    ["M9", 214.2, 134.2],
    ["M9", 214.2, 174.2],
    ["M9", 214.2, 214.2],
    ["M9", 214.2, 254.2],
    ["M9", 214.2, 294.2],
    ["M9", 254.2, 14.2],
    ["M9", 254.2, 54.2],
    ["M9", 254.2, 94.2],
    ["M9", 254.2, 134.2],
    ["M9", 254.2, 174.2],
    ["M9", 254.2, 214.2],
    ["M9", 254.2, 254.2],
    ["M9", 254.2, 294.2],
    ["M9", 294.2, 14.2],
    ["M9", 294.2, 54.2],
    ["M9", 294.2, 94.2],
    ["M9", 294.2, 134.2],
    ["M9", 294.2, 174.2],
    ["M9", 294.2, 214.2],
    ["M9", 294.2, 254.2],
    ["M9", 294.2, 294.2],
    ["M9", 334.2, 14.2],
    ["M9", 334.2, 54.2],
    ["M9", 334.2, 94.2],
    ["M9", 334.2, 134.2],
    ["M9", 334.2, 174.2],
    ["M9", 334.2, 214.2],
    ["M9", 334.2, 254.2],
    ["M9", 334.2, 294.2],
    ["M9", 374.2, 14.2],
    ["M9", 374.2, 54.2],
    ["M9", 374.2, 94.2],
    ["M9", 374.2, 134.2],
    ["M9", 374.2, 174.2],
    ["M9", 374.2, 214.2],
    ["M9", 374.2, 254.2],
    ["M9", 374.2, 294.2],
    ["M9", 414.2, 14.2],
    ["M9", 414.2, 54.2],
    ["M9", 414.2, 94.2],
    ["M9", 414.2, 134.2],
    ["M9", 414.2, 174.2],
    ["M9", 414.2, 214.2],
    ["M9", 414.2, 254.2],
    ["M9", 414.2, 294.2],
    ["M9", 454.2, 14.2],
    ["M9", 454.2, 54.2],
    ["M9", 454.2, 94.2],
    ["M9", 454.2, 134.2],
    ["M9", 454.2, 174.2],
    ["M9", 454.2, 214.2],
    ["M9", 454.2, 254.2],
    ["M9", 454.2, 294.2],
    ["M9", 494.2, 14.2],
    ["M9", 494.2, 54.2],
    ["M9", 494.2, 94.2],
    ["M9", 494.2, 134.2],
    ["M9", 494.2, 174.2],
    ["M9", 494.2, 214.2],
    ["M9", 494.2, 254.2],
    ["M9", 494.2, 294.2],
    ["M9", 534.2, 14.2],
    ["M9", 534.2, 54.2],
    ["M9", 534.2, 94.2],
    ["M9", 534.2, 134.2],
    ["M9", 534.2, 174.2],
    ["M9", 534.2, 214.2],
    ["M9", 534.2, 254.2],
    ["M9", 534.2, 294.2],
    ["M9", 574.2, 14.2],
    ["M9", 574.2, 54.2],
    ["M9", 574.2, 94.2],
    ["M9", 574.2, 134.2],
    ["M9", 574.2, 174.2],
    ["M9", 574.2, 214.2],
    ["M9", 574.2, 254.2],
    ["M9", 574.2, 294.2],
]
