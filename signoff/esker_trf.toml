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
# Each bump of the 40 um grid is a 16 um pad on an M9 strap of its own net,
# given as points one strap width apart along the strap under the pad. The
# points are written by flow/top/feed_points.py from the placed layout.
[power]
sources.VDD = [
    ["M9", 43.422, 6.721],
    ["M9", 43.422, 37.022],
    ["M9", 43.422, 40.222],
    ["M9", 43.422, 43.422],
    ["M9", 43.422, 46.622],
    ["M9", 43.422, 49.822],
    ["M9", 43.422, 77.022],
    ["M9", 43.422, 80.222],
    ["M9", 43.422, 83.422],
    ["M9", 43.422, 86.622],
    ["M9", 43.422, 89.822],
    ["M9", 43.422, 117.022],
    ["M9", 43.422, 120.222],
    ["M9", 43.422, 123.422],
    ["M9", 43.422, 126.622],
    ["M9", 43.422, 129.822],
    ["M9", 43.422, 157.022],
    ["M9", 43.422, 160.222],
    ["M9", 43.422, 163.422],
    ["M9", 43.422, 166.622],
    ["M9", 43.422, 169.822],
    ["M9", 43.422, 197.022],
    ["M9", 43.422, 200.222],
    ["M9", 43.422, 203.422],
    ["M9", 43.422, 206.622],
    ["M9", 43.422, 209.822],
    ["M9", 43.422, 237.022],
    ["M9", 43.422, 240.222],
    ["M9", 43.422, 243.422],
    ["M9", 43.422, 246.622],
    ["M9", 43.422, 249.822],
    ["M9", 43.422, 277.022],
    ["M9", 43.422, 280.222],
    ["M9", 43.422, 283.422],
    ["M9", 43.422, 286.622],
    ["M9", 43.422, 289.822],
    ["M9", 83.422, 6.721],
    ["M9", 83.422, 37.022],
    ["M9", 83.422, 40.222],
    ["M9", 83.422, 43.422],
    ["M9", 83.422, 46.622],
    ["M9", 83.422, 49.822],
    ["M9", 83.422, 77.022],
    ["M9", 83.422, 80.222],
    ["M9", 83.422, 83.422],
    ["M9", 83.422, 86.622],
    ["M9", 83.422, 89.822],
    ["M9", 83.422, 117.022],
    ["M9", 83.422, 120.222],
    ["M9", 83.422, 123.422],
    ["M9", 83.422, 126.622],
    ["M9", 83.422, 129.822],
    ["M9", 83.422, 157.022],
    ["M9", 83.422, 160.222],
    ["M9", 83.422, 163.422],
    ["M9", 83.422, 166.622],
    ["M9", 83.422, 169.822],
    ["M9", 83.422, 197.022],
    ["M9", 83.422, 200.222],
    ["M9", 83.422, 203.422],
    ["M9", 83.422, 206.622],
    ["M9", 83.422, 209.822],
    ["M9", 83.422, 237.022],
    ["M9", 83.422, 240.222],
    ["M9", 83.422, 243.422],
    ["M9", 83.422, 246.622],
    ["M9", 83.422, 249.822],
    ["M9", 83.422, 277.022],
    ["M9", 83.422, 280.222],
    ["M9", 83.422, 283.422],
    ["M9", 83.422, 286.622],
    ["M9", 83.422, 289.822],
    ["M9", 123.422, 6.721],
    ["M9", 123.422, 37.022],
    ["M9", 123.422, 40.222],
    ["M9", 123.422, 43.422],
    ["M9", 123.422, 46.622],
    ["M9", 123.422, 49.822],
    ["M9", 123.422, 77.022],
    ["M9", 123.422, 80.222],
    ["M9", 123.422, 83.422],
    ["M9", 123.422, 86.622],
    ["M9", 123.422, 89.822],
    ["M9", 123.422, 117.022],
    ["M9", 123.422, 120.222],
    ["M9", 123.422, 123.422],
    ["M9", 123.422, 126.622],
    ["M9", 123.422, 129.822],
    ["M9", 123.422, 157.022],
    ["M9", 123.422, 160.222],
    ["M9", 123.422, 163.422],
    ["M9", 123.422, 166.622],
    ["M9", 123.422, 169.822],
    ["M9", 123.422, 197.022],
    ["M9", 123.422, 200.222],
    ["M9", 123.422, 203.422],
    ["M9", 123.422, 206.622],
    ["M9", 123.422, 209.822],
    ["M9", 123.422, 237.022],
    ["M9", 123.422, 240.222],
    ["M9", 123.422, 243.422],
    ["M9", 123.422, 246.622],
    ["M9", 123.422, 249.822],
    ["M9", 123.422, 277.022],
    ["M9", 123.422, 280.222],
    ["M9", 123.422, 283.422],
    ["M9", 123.422, 286.622],
    ["M9", 123.422, 289.822],
    ["M9", 163.422, 6.721],
    ["M9", 163.422, 37.022],
    ["M9", 163.422, 40.222],
    ["M9", 163.422, 43.422],
    ["M9", 163.422, 46.622],
    ["M9", 163.422, 49.822],
    ["M9", 163.422, 77.022],
    ["M9", 163.422, 80.222],
    ["M9", 163.422, 83.422],
    ["M9", 163.422, 86.622],
    ["M9", 163.422, 89.822],
    ["M9", 163.422, 117.022],
    ["M9", 163.422, 120.222],
    ["M9", 163.422, 123.422],
    ["M9", 163.422, 126.622],
    ["M9", 163.422, 129.822],
    ["M9", 163.422, 157.022],
    ["M9", 163.422, 160.222],
    ["M9", 163.422, 163.422],
    ["M9", 163.422, 166.622],
    ["M9", 163.422, 169.822],
    ["M9", 163.422, 197.022],
    ["M9", 163.422, 200.222],
    ["M9", 163.422, 203.422],
    ["M9", 163.422, 206.622],
    ["M9", 163.422, 209.822],
    ["M9", 163.422, 237.022],
    ["M9", 163.422, 240.222],
    ["M9", 163.422, 243.422],
    ["M9", 163.422, 246.622],
    ["M9", 163.422, 249.822],
    ["M9", 163.422, 277.022],
    ["M9", 163.422, 280.222],
    ["M9", 163.422, 283.422],
    ["M9", 163.422, 286.622],
    ["M9", 163.422, 289.822],
    ["M9", 203.422, 6.721],
    ["M9", 203.422, 37.022],
    ["M9", 203.422, 40.222],
    ["M9", 203.422, 43.422],
    ["M9", 203.422, 46.622],
    ["M9", 203.422, 49.822],
    ["M9", 203.422, 77.022],
    ["M9", 203.422, 80.222],
    ["M9", 203.422, 83.422],
    ["M9", 203.422, 86.622],
    ["M9", 203.422, 89.822],
    ["M9", 203.422, 117.022],
    ["M9", 203.422, 120.222],
    ["M9", 203.422, 123.422],
    ["M9", 203.422, 126.622],
    ["M9", 203.422, 129.822],
    ["M9", 203.422, 157.022],
    ["M9", 203.422, 160.222],
    ["M9", 203.422, 163.422],
    ["M9", 203.422, 166.622],
    ["M9", 203.422, 169.822],
    ["M9", 203.422, 197.022],
    ["M9", 203.422, 200.222],
    ["M9", 203.422, 203.422],
    ["M9", 203.422, 206.622],
    ["M9", 203.422, 209.822],
    ["M9", 203.422, 237.022],
    ["M9", 203.422, 240.222],
    ["M9", 203.422, 243.422],
    ["M9", 203.422, 246.622],
    ["M9", 203.422, 249.822],
    ["M9", 203.422, 277.022],
    ["M9", 203.422, 280.222],
    ["M9", 203.422, 283.422],
    ["M9", 203.422, 286.622],
    ["M9", 203.422, 289.822],
    ["M9", 243.422, 6.721],
    ["M9", 243.422, 37.022],
    ["M9", 243.422, 40.222],
    ["M9", 243.422, 43.422],
    ["M9", 243.422, 46.622],
    ["M9", 243.422, 49.822],
    ["M9", 243.422, 77.022],
    ["M9", 243.422, 80.222],
    ["M9", 243.422, 83.422],
    ["M9", 243.422, 86.622],
    ["M9", 243.422, 89.822],
    ["M9", 243.422, 117.022],
    ["M9", 243.422, 120.222],
    ["M9", 243.422, 123.422],
    ["M9", 243.422, 126.622],
    ["M9", 243.422, 129.822],
    ["M9", 243.422, 157.022],
    ["M9", 243.422, 160.222],
    ["M9", 243.422, 163.422],
    ["M9", 243.422, 166.622],
    ["M9", 243.422, 169.822],
    ["M9", 243.422, 197.022],
    ["M9", 243.422, 200.222],
    ["M9", 243.422, 203.422],
    ["M9", 243.422, 206.622],
    ["M9", 243.422, 209.822],
    ["M9", 243.422, 237.022],
    ["M9", 243.422, 240.222],
    ["M9", 243.422, 243.422],
    ["M9", 243.422, 246.622],
    ["M9", 243.422, 249.822],
    ["M9", 243.422, 277.022],
    ["M9", 243.422, 280.222],
    ["M9", 243.422, 283.422],
    ["M9", 243.422, 286.622],
    ["M9", 243.422, 289.822],
    ["M9", 283.422, 6.721],
    ["M9", 283.422, 37.022],
    ["M9", 283.422, 40.222],
    ["M9", 283.422, 43.422],
    ["M9", 283.422, 46.622],
    ["M9", 283.422, 49.822],
    ["M9", 283.422, 77.022],
    ["M9", 283.422, 80.222],
    ["M9", 283.422, 83.422],
    ["M9", 283.422, 86.622],
    ["M9", 283.422, 89.822],
    ["M9", 283.422, 117.022],
    ["M9", 283.422, 120.222],
    ["M9", 283.422, 123.422],
    ["M9", 283.422, 126.622],
    ["M9", 283.422, 129.822],
    ["M9", 283.422, 157.022],
    ["M9", 283.422, 160.222],
    ["M9", 283.422, 163.422],
    ["M9", 283.422, 166.622],
    ["M9", 283.422, 169.822],
    ["M9", 283.422, 197.022],
    ["M9", 283.422, 200.222],
    ["M9", 283.422, 203.422],
    ["M9", 283.422, 206.622],
    ["M9", 283.422, 209.822],
    ["M9", 283.422, 237.022],
    ["M9", 283.422, 240.222],
    ["M9", 283.422, 243.422],
    ["M9", 283.422, 246.622],
    ["M9", 283.422, 249.822],
    ["M9", 283.422, 277.022],
    ["M9", 283.422, 280.222],
    ["M9", 283.422, 283.422],
    ["M9", 283.422, 286.622],
    ["M9", 283.422, 289.822],
    ["M9", 323.422, 6.721],
    ["M9", 323.422, 37.022],
    ["M9", 323.422, 40.222],
    ["M9", 323.422, 43.422],
    ["M9", 323.422, 46.622],
    ["M9", 323.422, 49.822],
    ["M9", 323.422, 77.022],
    ["M9", 323.422, 80.222],
    ["M9", 323.422, 83.422],
    ["M9", 323.422, 86.622],
    ["M9", 323.422, 89.822],
    ["M9", 323.422, 117.022],
    ["M9", 323.422, 120.222],
    ["M9", 323.422, 123.422],
    ["M9", 323.422, 126.622],
    ["M9", 323.422, 129.822],
    ["M9", 323.422, 157.022],
    ["M9", 323.422, 160.222],
    ["M9", 323.422, 163.422],
    ["M9", 323.422, 166.622],
    ["M9", 323.422, 169.822],
    ["M9", 323.422, 197.022],
    ["M9", 323.422, 200.222],
    ["M9", 323.422, 203.422],
    ["M9", 323.422, 206.622],
    ["M9", 323.422, 209.822],
    ["M9", 323.422, 237.022],
    ["M9", 323.422, 240.222],
    ["M9", 323.422, 243.422],
    ["M9", 323.422, 246.622],
    ["M9", 323.422, 249.822],
    ["M9", 323.422, 277.022],
    ["M9", 323.422, 280.222],
    ["M9", 323.422, 283.422],
    ["M9", 323.422, 286.622],
    ["M9", 323.422, 289.822],
    ["M9", 363.422, 6.721],
    ["M9", 363.422, 37.022],
    ["M9", 363.422, 40.222],
    ["M9", 363.422, 43.422],
    ["M9", 363.422, 46.622],
    ["M9", 363.422, 49.822],
    ["M9", 363.422, 77.022],
    ["M9", 363.422, 80.222],
    ["M9", 363.422, 83.422],
    ["M9", 363.422, 86.622],
    ["M9", 363.422, 89.822],
    ["M9", 363.422, 117.022],
    ["M9", 363.422, 120.222],
    ["M9", 363.422, 123.422],
    ["M9", 363.422, 126.622],
    ["M9", 363.422, 129.822],
    ["M9", 363.422, 157.022],
    ["M9", 363.422, 160.222],
    ["M9", 363.422, 163.422],
    ["M9", 363.422, 166.622],
    ["M9", 363.422, 169.822],
    ["M9", 363.422, 197.022],
    ["M9", 363.422, 200.222],
    ["M9", 363.422, 203.422],
    ["M9", 363.422, 206.622],
    ["M9", 363.422, 209.822],
    ["M9", 363.422, 237.022],
    ["M9", 363.422, 240.222],
    ["M9", 363.422, 243.422],
    ["M9", 363.422, 246.622],
    ["M9", 363.422, 249.822],
    ["M9", 363.422, 277.022],
    ["M9", 363.422, 280.222],
    ["M9", 363.422, 283.422],
    ["M9", 363.422, 286.622],
    ["M9", 363.422, 289.822],
    ["M9", 403.422, 6.721],
    ["M9", 403.422, 37.022],
    ["M9", 403.422, 40.222],
    ["M9", 403.422, 43.422],
    ["M9", 403.422, 46.622],
    ["M9", 403.422, 49.822],
    ["M9", 403.422, 77.022],
    ["M9", 403.422, 80.222],
    ["M9", 403.422, 83.422],
    ["M9", 403.422, 86.622],
    ["M9", 403.422, 89.822],
    ["M9", 403.422, 117.022],
    ["M9", 403.422, 120.222],
    ["M9", 403.422, 123.422],
    ["M9", 403.422, 126.622],
    ["M9", 403.422, 129.822],
    ["M9", 403.422, 157.022],
    ["M9", 403.422, 160.222],
    ["M9", 403.422, 163.422],
    ["M9", 403.422, 166.622],
    ["M9", 403.422, 169.822],
    ["M9", 403.422, 197.022],
    ["M9", 403.422, 200.222],
    ["M9", 403.422, 203.422],
    ["M9", 403.422, 206.622],
    ["M9", 403.422, 209.822],
    ["M9", 403.422, 237.022],
    ["M9", 403.422, 240.222],
    ["M9", 403.422, 243.422],
    ["M9", 403.422, 246.622],
    ["M9", 403.422, 249.822],
    ["M9", 403.422, 277.022],
    ["M9", 403.422, 280.222],
    ["M9", 403.422, 283.422],
    ["M9", 403.422, 286.622],
    ["M9", 403.422, 289.822],
    ["M9", 443.422, 6.721],
    ["M9", 443.422, 37.022],
    ["M9", 443.422, 40.222],
    ["M9", 443.422, 43.422],
    ["M9", 443.422, 46.622],
    ["M9", 443.422, 49.822],
    ["M9", 443.422, 77.022],
    ["M9", 443.422, 80.222],
    ["M9", 443.422, 83.422],
    ["M9", 443.422, 86.622],
    ["M9", 443.422, 89.822],
    ["M9", 443.422, 117.022],
    ["M9", 443.422, 120.222],
    ["M9", 443.422, 123.422],
    ["M9", 443.422, 126.622],
    ["M9", 443.422, 129.822],
    ["M9", 443.422, 157.022],
    ["M9", 443.422, 160.222],
    ["M9", 443.422, 163.422],
    ["M9", 443.422, 166.622],
    ["M9", 443.422, 169.822],
    ["M9", 443.422, 197.022],
    ["M9", 443.422, 200.222],
    ["M9", 443.422, 203.422],
    ["M9", 443.422, 206.622],
    ["M9", 443.422, 209.822],
    ["M9", 443.422, 237.022],
    ["M9", 443.422, 240.222],
    ["M9", 443.422, 243.422],
    ["M9", 443.422, 246.622],
    ["M9", 443.422, 249.822],
    ["M9", 443.422, 277.022],
    ["M9", 443.422, 280.222],
    ["M9", 443.422, 283.422],
    ["M9", 443.422, 286.622],
    ["M9", 443.422, 289.822],
    ["M9", 483.422, 6.721],
    ["M9", 483.422, 37.022],
    ["M9", 483.422, 40.222],
    ["M9", 483.422, 43.422],
    ["M9", 483.422, 46.622],
    ["M9", 483.422, 49.822],
    ["M9", 483.422, 77.022],
    ["M9", 483.422, 80.222],
    ["M9", 483.422, 83.422],
    ["M9", 483.422, 86.622],
    ["M9", 483.422, 89.822],
    ["M9", 483.422, 117.022],
    ["M9", 483.422, 120.222],
    ["M9", 483.422, 123.422],
    ["M9", 483.422, 126.622],
    ["M9", 483.422, 129.822],
    ["M9", 483.422, 157.022],
    ["M9", 483.422, 160.222],
    ["M9", 483.422, 163.422],
    ["M9", 483.422, 166.622],
    ["M9", 483.422, 169.822],
    ["M9", 483.422, 197.022],
    ["M9", 483.422, 200.222],
    ["M9", 483.422, 203.422],
    ["M9", 483.422, 206.622],
    ["M9", 483.422, 209.822],
    ["M9", 483.422, 237.022],
    ["M9", 483.422, 240.222],
    ["M9", 483.422, 243.422],
    ["M9", 483.422, 246.622],
    ["M9", 483.422, 249.822],
    ["M9", 483.422, 277.022],
    ["M9", 483.422, 280.222],
    ["M9", 483.422, 283.422],
    ["M9", 483.422, 286.622],
    ["M9", 483.422, 289.822],
    ["M9", 523.422, 6.721],
    ["M9", 523.422, 37.022],
    ["M9", 523.422, 40.222],
    ["M9", 523.422, 43.422],
    ["M9", 523.422, 46.622],
    ["M9", 523.422, 49.822],
    ["M9", 523.422, 77.022],
    ["M9", 523.422, 80.222],
    ["M9", 523.422, 83.422],
    ["M9", 523.422, 86.622],
    ["M9", 523.422, 89.822],
    ["M9", 523.422, 117.022],
    ["M9", 523.422, 120.222],
    ["M9", 523.422, 123.422],
    ["M9", 523.422, 126.622],
    ["M9", 523.422, 129.822],
    ["M9", 523.422, 157.022],
    ["M9", 523.422, 160.222],
    ["M9", 523.422, 163.422],
    ["M9", 523.422, 166.622],
    ["M9", 523.422, 169.822],
    ["M9", 523.422, 197.022],
    ["M9", 523.422, 200.222],
    ["M9", 523.422, 203.422],
    ["M9", 523.422, 206.622],
    ["M9", 523.422, 209.822],
    ["M9", 523.422, 237.022],
    ["M9", 523.422, 240.222],
    ["M9", 523.422, 243.422],
    ["M9", 523.422, 246.622],
    ["M9", 523.422, 249.822],
    ["M9", 523.422, 277.022],
    ["M9", 523.422, 280.222],
    ["M9", 523.422, 283.422],
    ["M9", 523.422, 286.622],
    ["M9", 523.422, 289.822],
    ["M9", 563.422, 6.721],
    ["M9", 563.422, 37.022],
    ["M9", 563.422, 40.222],
    ["M9", 563.422, 43.422],
    ["M9", 563.422, 46.622],
    ["M9", 563.422, 49.822],
    ["M9", 563.422, 77.022],
    ["M9", 563.422, 80.222],
    ["M9", 563.422, 83.422],
    ["M9", 563.422, 86.622],
    ["M9", 563.422, 89.822],
    ["M9", 563.422, 117.022],
    ["M9", 563.422, 120.222],
    ["M9", 563.422, 123.422],
    ["M9", 563.422, 126.622],
    ["M9", 563.422, 129.822],
    ["M9", 563.422, 157.022],
    ["M9", 563.422, 160.222],
    ["M9", 563.422, 163.422],
    ["M9", 563.422, 166.622],
    ["M9", 563.422, 169.822],
    ["M9", 563.422, 197.022],
    ["M9", 563.422, 200.222],
    ["M9", 563.422, 203.422],
    ["M9", 563.422, 206.622],
    ["M9", 563.422, 209.822],
    ["M9", 563.422, 237.022],
    ["M9", 563.422, 240.222],
    ["M9", 563.422, 243.422],
    ["M9", 563.422, 246.622],
    ["M9", 563.422, 249.822],
    ["M9", 563.422, 277.022],
    ["M9", 563.422, 280.222],
    ["M9", 563.422, 283.422],
    ["M9", 563.422, 286.622],
    ["M9", 563.422, 289.822],
    ["M9", 603.422, 6.721],
    ["M9", 603.422, 37.022],
    ["M9", 603.422, 40.222],
    ["M9", 603.422, 43.422],
    ["M9", 603.422, 46.622],
    ["M9", 603.422, 49.822],
    ["M9", 603.422, 77.022],
    ["M9", 603.422, 80.222],
    ["M9", 603.422, 83.422],
    ["M9", 603.422, 86.622],
    ["M9", 603.422, 89.822],
    ["M9", 603.422, 117.022],
    ["M9", 603.422, 120.222],
    ["M9", 603.422, 123.422],
    ["M9", 603.422, 126.622],
    ["M9", 603.422, 129.822],
    ["M9", 603.422, 157.022],
    ["M9", 603.422, 160.222],
    ["M9", 603.422, 163.422],
    ["M9", 603.422, 166.622],
    ["M9", 603.422, 169.822],
    ["M9", 603.422, 197.022],
    ["M9", 603.422, 200.222],
    ["M9", 603.422, 203.422],
    ["M9", 603.422, 206.622],
    ["M9", 603.422, 209.822],
    ["M9", 603.422, 237.022],
    ["M9", 603.422, 240.222],
    ["M9", 603.422, 243.422],
    ["M9", 603.422, 246.622],
    ["M9", 603.422, 249.822],
    ["M9", 603.422, 277.022],
    ["M9", 603.422, 280.222],
    ["M9", 603.422, 283.422],
    ["M9", 603.422, 286.622],
    ["M9", 603.422, 289.822],
]
sources.VSS = [
    ["M9", 23.422, 17.022],
    ["M9", 23.422, 20.222],
    ["M9", 23.422, 23.422],
    ["M9", 23.422, 26.622],
    ["M9", 23.422, 29.822],
    ["M9", 23.422, 57.022],
    ["M9", 23.422, 60.222],
    ["M9", 23.422, 63.422],
    ["M9", 23.422, 66.622],
    ["M9", 23.422, 69.822],
    ["M9", 23.422, 97.022],
    ["M9", 23.422, 100.222],
    ["M9", 23.422, 103.422],
    ["M9", 23.422, 106.622],
    ["M9", 23.422, 109.822],
    ["M9", 23.422, 137.022],
    ["M9", 23.422, 140.222],
    ["M9", 23.422, 143.422],
    ["M9", 23.422, 146.622],
    ["M9", 23.422, 149.822],
    ["M9", 23.422, 177.022],
    ["M9", 23.422, 180.222],
    ["M9", 23.422, 183.422],
    ["M9", 23.422, 186.622],
    ["M9", 23.422, 189.822],
    ["M9", 23.422, 217.022],
    ["M9", 23.422, 220.222],
    ["M9", 23.422, 223.422],
    ["M9", 23.422, 226.622],
    ["M9", 23.422, 229.822],
    ["M9", 23.422, 257.022],
    ["M9", 23.422, 260.222],
    ["M9", 23.422, 263.422],
    ["M9", 23.422, 266.622],
    ["M9", 23.422, 269.822],
    ["M9", 23.422, 297.022],
    ["M9", 23.422, 300.222],
    ["M9", 23.422, 303.422],
    ["M9", 23.422, 306.622],
    ["M9", 23.422, 309.822],
    ["M9", 63.422, 17.022],
    ["M9", 63.422, 20.222],
    ["M9", 63.422, 23.422],
    ["M9", 63.422, 26.622],
    ["M9", 63.422, 29.822],
    ["M9", 63.422, 57.022],
    ["M9", 63.422, 60.222],
    ["M9", 63.422, 63.422],
    ["M9", 63.422, 66.622],
    ["M9", 63.422, 69.822],
    ["M9", 63.422, 97.022],
    ["M9", 63.422, 100.222],
    ["M9", 63.422, 103.422],
    ["M9", 63.422, 106.622],
    ["M9", 63.422, 109.822],
    ["M9", 63.422, 137.022],
    ["M9", 63.422, 140.222],
    ["M9", 63.422, 143.422],
    ["M9", 63.422, 146.622],
    ["M9", 63.422, 149.822],
    ["M9", 63.422, 177.022],
    ["M9", 63.422, 180.222],
    ["M9", 63.422, 183.422],
    ["M9", 63.422, 186.622],
    ["M9", 63.422, 189.822],
    ["M9", 63.422, 217.022],
    ["M9", 63.422, 220.222],
    ["M9", 63.422, 223.422],
    ["M9", 63.422, 226.622],
    ["M9", 63.422, 229.822],
    ["M9", 63.422, 257.022],
    ["M9", 63.422, 260.222],
    ["M9", 63.422, 263.422],
    ["M9", 63.422, 266.622],
    ["M9", 63.422, 269.822],
    ["M9", 63.422, 297.022],
    ["M9", 63.422, 300.222],
    ["M9", 63.422, 303.422],
    ["M9", 63.422, 306.622],
    ["M9", 63.422, 309.822],
    ["M9", 103.422, 17.022],
    ["M9", 103.422, 20.222],
    ["M9", 103.422, 23.422],
    ["M9", 103.422, 26.622],
    ["M9", 103.422, 29.822],
    ["M9", 103.422, 57.022],
    ["M9", 103.422, 60.222],
    ["M9", 103.422, 63.422],
    ["M9", 103.422, 66.622],
    ["M9", 103.422, 69.822],
    ["M9", 103.422, 97.022],
    ["M9", 103.422, 100.222],
    ["M9", 103.422, 103.422],
    ["M9", 103.422, 106.622],
    ["M9", 103.422, 109.822],
    ["M9", 103.422, 137.022],
    ["M9", 103.422, 140.222],
    ["M9", 103.422, 143.422],
    ["M9", 103.422, 146.622],
    ["M9", 103.422, 149.822],
    ["M9", 103.422, 177.022],
    ["M9", 103.422, 180.222],
    ["M9", 103.422, 183.422],
    ["M9", 103.422, 186.622],
    ["M9", 103.422, 189.822],
    ["M9", 103.422, 217.022],
    ["M9", 103.422, 220.222],
    ["M9", 103.422, 223.422],
    ["M9", 103.422, 226.622],
    ["M9", 103.422, 229.822],
    ["M9", 103.422, 257.022],
    ["M9", 103.422, 260.222],
    ["M9", 103.422, 263.422],
    ["M9", 103.422, 266.622],
    ["M9", 103.422, 269.822],
    ["M9", 103.422, 297.022],
    ["M9", 103.422, 300.222],
    ["M9", 103.422, 303.422],
    ["M9", 103.422, 306.622],
    ["M9", 103.422, 309.822],
    ["M9", 143.422, 17.022],
    ["M9", 143.422, 20.222],
    ["M9", 143.422, 23.422],
    ["M9", 143.422, 26.622],
    ["M9", 143.422, 29.822],
    ["M9", 143.422, 57.022],
    ["M9", 143.422, 60.222],
    ["M9", 143.422, 63.422],
    ["M9", 143.422, 66.622],
    ["M9", 143.422, 69.822],
    ["M9", 143.422, 97.022],
    ["M9", 143.422, 100.222],
    ["M9", 143.422, 103.422],
    ["M9", 143.422, 106.622],
    ["M9", 143.422, 109.822],
    ["M9", 143.422, 137.022],
    ["M9", 143.422, 140.222],
    ["M9", 143.422, 143.422],
    ["M9", 143.422, 146.622],
    ["M9", 143.422, 149.822],
    ["M9", 143.422, 177.022],
    ["M9", 143.422, 180.222],
    ["M9", 143.422, 183.422],
    ["M9", 143.422, 186.622],
    ["M9", 143.422, 189.822],
    ["M9", 143.422, 217.022],
    ["M9", 143.422, 220.222],
    ["M9", 143.422, 223.422],
    ["M9", 143.422, 226.622],
    ["M9", 143.422, 229.822],
    ["M9", 143.422, 257.022],
    ["M9", 143.422, 260.222],
    ["M9", 143.422, 263.422],
    ["M9", 143.422, 266.622],
    ["M9", 143.422, 269.822],
    ["M9", 143.422, 297.022],
    ["M9", 143.422, 300.222],
    ["M9", 143.422, 303.422],
    ["M9", 143.422, 306.622],
    ["M9", 143.422, 309.822],
    ["M9", 183.422, 17.022],
    ["M9", 183.422, 20.222],
    ["M9", 183.422, 23.422],
    ["M9", 183.422, 26.622],
    ["M9", 183.422, 29.822],
    ["M9", 183.422, 57.022],
    ["M9", 183.422, 60.222],
    ["M9", 183.422, 63.422],
    ["M9", 183.422, 66.622],
    ["M9", 183.422, 69.822],
    ["M9", 183.422, 97.022],
    ["M9", 183.422, 100.222],
    ["M9", 183.422, 103.422],
    ["M9", 183.422, 106.622],
    ["M9", 183.422, 109.822],
    ["M9", 183.422, 137.022],
    ["M9", 183.422, 140.222],
    ["M9", 183.422, 143.422],
    ["M9", 183.422, 146.622],
    ["M9", 183.422, 149.822],
    ["M9", 183.422, 177.022],
    ["M9", 183.422, 180.222],
    ["M9", 183.422, 183.422],
    ["M9", 183.422, 186.622],
    ["M9", 183.422, 189.822],
    ["M9", 183.422, 217.022],
    ["M9", 183.422, 220.222],
    ["M9", 183.422, 223.422],
    ["M9", 183.422, 226.622],
    ["M9", 183.422, 229.822],
    ["M9", 183.422, 257.022],
    ["M9", 183.422, 260.222],
    ["M9", 183.422, 263.422],
    ["M9", 183.422, 266.622],
    ["M9", 183.422, 269.822],
    ["M9", 183.422, 297.022],
    ["M9", 183.422, 300.222],
    ["M9", 183.422, 303.422],
    ["M9", 183.422, 306.622],
    ["M9", 183.422, 309.822],
    ["M9", 223.422, 17.022],
    ["M9", 223.422, 20.222],
    ["M9", 223.422, 23.422],
    ["M9", 223.422, 26.622],
    ["M9", 223.422, 29.822],
    ["M9", 223.422, 57.022],
    ["M9", 223.422, 60.222],
    ["M9", 223.422, 63.422],
    ["M9", 223.422, 66.622],
    ["M9", 223.422, 69.822],
    ["M9", 223.422, 97.022],
    ["M9", 223.422, 100.222],
    ["M9", 223.422, 103.422],
    ["M9", 223.422, 106.622],
    ["M9", 223.422, 109.822],
    ["M9", 223.422, 137.022],
    ["M9", 223.422, 140.222],
    ["M9", 223.422, 143.422],
    ["M9", 223.422, 146.622],
    ["M9", 223.422, 149.822],
    ["M9", 223.422, 177.022],
    ["M9", 223.422, 180.222],
    ["M9", 223.422, 183.422],
    ["M9", 223.422, 186.622],
    ["M9", 223.422, 189.822],
    ["M9", 223.422, 217.022],
    ["M9", 223.422, 220.222],
    ["M9", 223.422, 223.422],
    ["M9", 223.422, 226.622],
    ["M9", 223.422, 229.822],
    ["M9", 223.422, 257.022],
    ["M9", 223.422, 260.222],
    ["M9", 223.422, 263.422],
    ["M9", 223.422, 266.622],
    ["M9", 223.422, 269.822],
    ["M9", 223.422, 297.022],
    ["M9", 223.422, 300.222],
    ["M9", 223.422, 303.422],
    ["M9", 223.422, 306.622],
    ["M9", 223.422, 309.822],
    ["M9", 263.422, 17.022],
    ["M9", 263.422, 20.222],
    ["M9", 263.422, 23.422],
    ["M9", 263.422, 26.622],
    ["M9", 263.422, 29.822],
    ["M9", 263.422, 57.022],
    ["M9", 263.422, 60.222],
    ["M9", 263.422, 63.422],
    ["M9", 263.422, 66.622],
    ["M9", 263.422, 69.822],
    ["M9", 263.422, 97.022],
    ["M9", 263.422, 100.222],
    ["M9", 263.422, 103.422],
    ["M9", 263.422, 106.622],
    ["M9", 263.422, 109.822],
    ["M9", 263.422, 137.022],
    ["M9", 263.422, 140.222],
    ["M9", 263.422, 143.422],
    ["M9", 263.422, 146.622],
    ["M9", 263.422, 149.822],
    ["M9", 263.422, 177.022],
    ["M9", 263.422, 180.222],
    ["M9", 263.422, 183.422],
    ["M9", 263.422, 186.622],
    ["M9", 263.422, 189.822],
    ["M9", 263.422, 217.022],
    ["M9", 263.422, 220.222],
    ["M9", 263.422, 223.422],
    ["M9", 263.422, 226.622],
    ["M9", 263.422, 229.822],
    ["M9", 263.422, 257.022],
    ["M9", 263.422, 260.222],
    ["M9", 263.422, 263.422],
    ["M9", 263.422, 266.622],
    ["M9", 263.422, 269.822],
    ["M9", 263.422, 297.022],
    ["M9", 263.422, 300.222],
    ["M9", 263.422, 303.422],
    ["M9", 263.422, 306.622],
    ["M9", 263.422, 309.822],
    ["M9", 303.422, 17.022],
    ["M9", 303.422, 20.222],
    ["M9", 303.422, 23.422],
    ["M9", 303.422, 26.622],
    ["M9", 303.422, 29.822],
    ["M9", 303.422, 57.022],
    ["M9", 303.422, 60.222],
    ["M9", 303.422, 63.422],
    ["M9", 303.422, 66.622],
    ["M9", 303.422, 69.822],
    ["M9", 303.422, 97.022],
    ["M9", 303.422, 100.222],
    ["M9", 303.422, 103.422],
    ["M9", 303.422, 106.622],
    ["M9", 303.422, 109.822],
    ["M9", 303.422, 137.022],
    ["M9", 303.422, 140.222],
    ["M9", 303.422, 143.422],
    ["M9", 303.422, 146.622],
    ["M9", 303.422, 149.822],
    ["M9", 303.422, 177.022],
    ["M9", 303.422, 180.222],
    ["M9", 303.422, 183.422],
    ["M9", 303.422, 186.622],
    ["M9", 303.422, 189.822],
    ["M9", 303.422, 217.022],
    ["M9", 303.422, 220.222],
    ["M9", 303.422, 223.422],
    ["M9", 303.422, 226.622],
    ["M9", 303.422, 229.822],
    ["M9", 303.422, 257.022],
    ["M9", 303.422, 260.222],
    ["M9", 303.422, 263.422],
    ["M9", 303.422, 266.622],
    ["M9", 303.422, 269.822],
    ["M9", 303.422, 297.022],
    ["M9", 303.422, 300.222],
    ["M9", 303.422, 303.422],
    ["M9", 303.422, 306.622],
    ["M9", 303.422, 309.822],
    ["M9", 343.422, 17.022],
    ["M9", 343.422, 20.222],
    ["M9", 343.422, 23.422],
    ["M9", 343.422, 26.622],
    ["M9", 343.422, 29.822],
    ["M9", 343.422, 57.022],
    ["M9", 343.422, 60.222],
    ["M9", 343.422, 63.422],
    ["M9", 343.422, 66.622],
    ["M9", 343.422, 69.822],
    ["M9", 343.422, 97.022],
    ["M9", 343.422, 100.222],
    ["M9", 343.422, 103.422],
    ["M9", 343.422, 106.622],
    ["M9", 343.422, 109.822],
    ["M9", 343.422, 137.022],
    ["M9", 343.422, 140.222],
    ["M9", 343.422, 143.422],
    ["M9", 343.422, 146.622],
    ["M9", 343.422, 149.822],
    ["M9", 343.422, 177.022],
    ["M9", 343.422, 180.222],
    ["M9", 343.422, 183.422],
    ["M9", 343.422, 186.622],
    ["M9", 343.422, 189.822],
    ["M9", 343.422, 217.022],
    ["M9", 343.422, 220.222],
    ["M9", 343.422, 223.422],
    ["M9", 343.422, 226.622],
    ["M9", 343.422, 229.822],
    ["M9", 343.422, 257.022],
    ["M9", 343.422, 260.222],
    ["M9", 343.422, 263.422],
    ["M9", 343.422, 266.622],
    ["M9", 343.422, 269.822],
    ["M9", 343.422, 297.022],
    ["M9", 343.422, 300.222],
    ["M9", 343.422, 303.422],
    ["M9", 343.422, 306.622],
    ["M9", 343.422, 309.822],
    ["M9", 383.422, 17.022],
    ["M9", 383.422, 20.222],
    ["M9", 383.422, 23.422],
    ["M9", 383.422, 26.622],
    ["M9", 383.422, 29.822],
    ["M9", 383.422, 57.022],
    ["M9", 383.422, 60.222],
    ["M9", 383.422, 63.422],
    ["M9", 383.422, 66.622],
    ["M9", 383.422, 69.822],
    ["M9", 383.422, 97.022],
    ["M9", 383.422, 100.222],
    ["M9", 383.422, 103.422],
    ["M9", 383.422, 106.622],
    ["M9", 383.422, 109.822],
    ["M9", 383.422, 137.022],
    ["M9", 383.422, 140.222],
    ["M9", 383.422, 143.422],
    ["M9", 383.422, 146.622],
    ["M9", 383.422, 149.822],
    ["M9", 383.422, 177.022],
    ["M9", 383.422, 180.222],
    ["M9", 383.422, 183.422],
    ["M9", 383.422, 186.622],
    ["M9", 383.422, 189.822],
    ["M9", 383.422, 217.022],
    ["M9", 383.422, 220.222],
    ["M9", 383.422, 223.422],
    ["M9", 383.422, 226.622],
    ["M9", 383.422, 229.822],
    ["M9", 383.422, 257.022],
    ["M9", 383.422, 260.222],
    ["M9", 383.422, 263.422],
    ["M9", 383.422, 266.622],
    ["M9", 383.422, 269.822],
    ["M9", 383.422, 297.022],
    ["M9", 383.422, 300.222],
    ["M9", 383.422, 303.422],
    ["M9", 383.422, 306.622],
    ["M9", 383.422, 309.822],
    ["M9", 423.422, 17.022],
    ["M9", 423.422, 20.222],
    ["M9", 423.422, 23.422],
    ["M9", 423.422, 26.622],
    ["M9", 423.422, 29.822],
    ["M9", 423.422, 57.022],
    ["M9", 423.422, 60.222],
    ["M9", 423.422, 63.422],
    ["M9", 423.422, 66.622],
    ["M9", 423.422, 69.822],
    ["M9", 423.422, 97.022],
    ["M9", 423.422, 100.222],
    ["M9", 423.422, 103.422],
    ["M9", 423.422, 106.622],
    ["M9", 423.422, 109.822],
    ["M9", 423.422, 137.022],
    ["M9", 423.422, 140.222],
    ["M9", 423.422, 143.422],
    ["M9", 423.422, 146.622],
    ["M9", 423.422, 149.822],
    ["M9", 423.422, 177.022],
    ["M9", 423.422, 180.222],
    ["M9", 423.422, 183.422],
    ["M9", 423.422, 186.622],
    ["M9", 423.422, 189.822],
    ["M9", 423.422, 217.022],
    ["M9", 423.422, 220.222],
    ["M9", 423.422, 223.422],
    ["M9", 423.422, 226.622],
    ["M9", 423.422, 229.822],
    ["M9", 423.422, 257.022],
    ["M9", 423.422, 260.222],
    ["M9", 423.422, 263.422],
    ["M9", 423.422, 266.622],
    ["M9", 423.422, 269.822],
    ["M9", 423.422, 297.022],
    ["M9", 423.422, 300.222],
    ["M9", 423.422, 303.422],
    ["M9", 423.422, 306.622],
    ["M9", 423.422, 309.822],
    ["M9", 463.422, 17.022],
    ["M9", 463.422, 20.222],
    ["M9", 463.422, 23.422],
    ["M9", 463.422, 26.622],
    ["M9", 463.422, 29.822],
    ["M9", 463.422, 57.022],
    ["M9", 463.422, 60.222],
    ["M9", 463.422, 63.422],
    ["M9", 463.422, 66.622],
    ["M9", 463.422, 69.822],
    ["M9", 463.422, 97.022],
    ["M9", 463.422, 100.222],
    ["M9", 463.422, 103.422],
    ["M9", 463.422, 106.622],
    ["M9", 463.422, 109.822],
    ["M9", 463.422, 137.022],
    ["M9", 463.422, 140.222],
    ["M9", 463.422, 143.422],
    ["M9", 463.422, 146.622],
    ["M9", 463.422, 149.822],
    ["M9", 463.422, 177.022],
    ["M9", 463.422, 180.222],
    ["M9", 463.422, 183.422],
    ["M9", 463.422, 186.622],
    ["M9", 463.422, 189.822],
    ["M9", 463.422, 217.022],
    ["M9", 463.422, 220.222],
    ["M9", 463.422, 223.422],
    ["M9", 463.422, 226.622],
    ["M9", 463.422, 229.822],
    ["M9", 463.422, 257.022],
    ["M9", 463.422, 260.222],
    ["M9", 463.422, 263.422],
    ["M9", 463.422, 266.622],
    ["M9", 463.422, 269.822],
    ["M9", 463.422, 297.022],
    ["M9", 463.422, 300.222],
    ["M9", 463.422, 303.422],
    ["M9", 463.422, 306.622],
    ["M9", 463.422, 309.822],
    ["M9", 503.422, 17.022],
    ["M9", 503.422, 20.222],
    ["M9", 503.422, 23.422],
    ["M9", 503.422, 26.622],
    ["M9", 503.422, 29.822],
    ["M9", 503.422, 57.022],
    ["M9", 503.422, 60.222],
    ["M9", 503.422, 63.422],
    ["M9", 503.422, 66.622],
    ["M9", 503.422, 69.822],
    ["M9", 503.422, 97.022],
    ["M9", 503.422, 100.222],
    ["M9", 503.422, 103.422],
    ["M9", 503.422, 106.622],
    ["M9", 503.422, 109.822],
    ["M9", 503.422, 137.022],
    ["M9", 503.422, 140.222],
    ["M9", 503.422, 143.422],
    ["M9", 503.422, 146.622],
    ["M9", 503.422, 149.822],
    ["M9", 503.422, 177.022],
    ["M9", 503.422, 180.222],
    ["M9", 503.422, 183.422],
    ["M9", 503.422, 186.622],
    ["M9", 503.422, 189.822],
    ["M9", 503.422, 217.022],
    ["M9", 503.422, 220.222],
    ["M9", 503.422, 223.422],
    ["M9", 503.422, 226.622],
    ["M9", 503.422, 229.822],
    ["M9", 503.422, 257.022],
    ["M9", 503.422, 260.222],
    ["M9", 503.422, 263.422],
    ["M9", 503.422, 266.622],
    ["M9", 503.422, 269.822],
    ["M9", 503.422, 297.022],
    ["M9", 503.422, 300.222],
    ["M9", 503.422, 303.422],
    ["M9", 503.422, 306.622],
    ["M9", 503.422, 309.822],
    ["M9", 543.422, 17.022],
    ["M9", 543.422, 20.222],
    ["M9", 543.422, 23.422],
    ["M9", 543.422, 26.622],
    ["M9", 543.422, 29.822],
    ["M9", 543.422, 57.022],
    ["M9", 543.422, 60.222],
    ["M9", 543.422, 63.422],
    ["M9", 543.422, 66.622],
    ["M9", 543.422, 69.822],
    ["M9", 543.422, 97.022],
    ["M9", 543.422, 100.222],
    ["M9", 543.422, 103.422],
    ["M9", 543.422, 106.622],
    ["M9", 543.422, 109.822],
    ["M9", 543.422, 137.022],
    ["M9", 543.422, 140.222],
    ["M9", 543.422, 143.422],
    ["M9", 543.422, 146.622],
    ["M9", 543.422, 149.822],
    ["M9", 543.422, 177.022],
    ["M9", 543.422, 180.222],
    ["M9", 543.422, 183.422],
    ["M9", 543.422, 186.622],
    ["M9", 543.422, 189.822],
    ["M9", 543.422, 217.022],
    ["M9", 543.422, 220.222],
    ["M9", 543.422, 223.422],
    ["M9", 543.422, 226.622],
    ["M9", 543.422, 229.822],
    ["M9", 543.422, 257.022],
    ["M9", 543.422, 260.222],
    ["M9", 543.422, 263.422],
    ["M9", 543.422, 266.622],
    ["M9", 543.422, 269.822],
    ["M9", 543.422, 297.022],
    ["M9", 543.422, 300.222],
    ["M9", 543.422, 303.422],
    ["M9", 543.422, 306.622],
    ["M9", 543.422, 309.822],
    ["M9", 583.422, 17.022],
    ["M9", 583.422, 20.222],
    ["M9", 583.422, 23.422],
    ["M9", 583.422, 26.622],
    ["M9", 583.422, 29.822],
    ["M9", 583.422, 57.022],
    ["M9", 583.422, 60.222],
    ["M9", 583.422, 63.422],
    ["M9", 583.422, 66.622],
    ["M9", 583.422, 69.822],
    ["M9", 583.422, 97.022],
    ["M9", 583.422, 100.222],
    ["M9", 583.422, 103.422],
    ["M9", 583.422, 106.622],
    ["M9", 583.422, 109.822],
    ["M9", 583.422, 137.022],
    ["M9", 583.422, 140.222],
    ["M9", 583.422, 143.422],
    ["M9", 583.422, 146.622],
    ["M9", 583.422, 149.822],
    ["M9", 583.422, 177.022],
    ["M9", 583.422, 180.222],
    ["M9", 583.422, 183.422],
    ["M9", 583.422, 186.622],
    ["M9", 583.422, 189.822],
    ["M9", 583.422, 217.022],
    ["M9", 583.422, 220.222],
    ["M9", 583.422, 223.422],
    ["M9", 583.422, 226.622],
    ["M9", 583.422, 229.822],
    ["M9", 583.422, 257.022],
    ["M9", 583.422, 260.222],
    ["M9", 583.422, 263.422],
    ["M9", 583.422, 266.622],
    ["M9", 583.422, 269.822],
    ["M9", 583.422, 297.022],
    ["M9", 583.422, 300.222],
    ["M9", 583.422, 303.422],
    ["M9", 583.422, 306.622],
    ["M9", 583.422, 309.822],
]
