.. ===========================================================================
.. interface.rst : ports, formats, arithmetic and registers
.. ===========================================================================

#########################################
ESKER-TRF Interface Specification
#########################################

ESKER-TRF is seen from outside through one input stream, one output stream,
an AXI4-Lite control port, and the clock, reset and scan pins. The refit tile
is a hardened block of its own, and its ports are given here as well,
because the top depends on their timing. Cycle counts are in ``clk`` cycles
unless a ``ctrl_clk`` cycle is named.

=================
1  Top ports
=================

The ports of ``esker_trf`` are listed below. Stream ports are synchronous to
``clk``, and AXI4-Lite ports to ``ctrl_clk_o`` as seen at its port.

======================  =====  =======  ==============  ================================================
Port                    Dir    Width    Clock           Description
======================  =====  =======  ==============  ================================================
``clk``                 in     1                        core clock, 1.125 GHz
``rst_n``               in     1        asynchronous    core reset, active low
``ctrl_rst_n``          in     1        asynchronous    control reset, active low
``s_axis_tdata``        in     256      ``clk``         input beat
``s_axis_tvalid``       in     1        ``clk``
``s_axis_tlast``        in     1        ``clk``         last beat of a packet
``s_axis_tready``       out    1        ``clk``
``m_axis_tdata``        out    128      ``clk``         output track word
``m_axis_tvalid``       out    1        ``clk``
``m_axis_tlast``        out    1        ``clk``         equal to ``m_axis_tvalid``
``s_axil_awaddr``       in     12       ``ctrl_clk_o``  write address, bytes
``s_axil_awvalid``      in     1        ``ctrl_clk_o``
``s_axil_awready``      out    1        ``ctrl_clk_o``
``s_axil_wdata``        in     32       ``ctrl_clk_o``  write data, always a full word
``s_axil_wvalid``       in     1        ``ctrl_clk_o``
``s_axil_wready``       out    1        ``ctrl_clk_o``
``s_axil_bresp``        out    2        ``ctrl_clk_o``  OKAY (``2'b00``) or SLVERR (``2'b10``)
``s_axil_bvalid``       out    1        ``ctrl_clk_o``
``s_axil_bready``       in     1        ``ctrl_clk_o``
``s_axil_araddr``       in     12       ``ctrl_clk_o``  read address, bytes
``s_axil_arvalid``      in     1        ``ctrl_clk_o``
``s_axil_arready``      out    1        ``ctrl_clk_o``
``s_axil_rdata``        out    32       ``ctrl_clk_o``
``s_axil_rresp``        out    2        ``ctrl_clk_o``  OKAY (``2'b00``) or SLVERR (``2'b10``)
``s_axil_rvalid``       out    1        ``ctrl_clk_o``
``s_axil_rready``       in     1        ``ctrl_clk_o``
``ctrl_clk_o``          out    1                        ``ctrl_clk`` forwarded, 562.5 MHz
``scan_en``             in     1                        scan shift enable
``test_mode``           in     1                        test mode, selects ``clk`` as the control clock
``scan_in``             in     36                       scan chain inputs
``scan_out``            out    36                       scan chain outputs
======================  =====  =======  ==============  ================================================

The AXI4-Lite port has no write strobes and no protection signals. Scan
chains 4k to 4k + 3 belong to tile k and chains 32 to 35 to the top. In
``func`` both ``scan_en`` and ``test_mode`` are held at 0.

=====================
2  Input stream
=====================

2.1  Beats
==========

A track is a packet of exactly two beats. Beat 0 has ``tlast`` = 0 and beat
1 has ``tlast`` = 1. The fields of the two beats are given below.

======  ============  ===============================================
Beat    Bits          Field
======  ============  ===============================================
0       [95:0]        header (track word, section 2.2)
0       [159:96]      stub 0
0       [223:160]     stub 1
0       [255:224]     reserved, ignored
1       [63:0]        stub 2
1       [127:64]      stub 3
1       [191:128]     stub 4
1       [255:192]     stub 5
======  ============  ===============================================

2.2  Track word
===============

The header is the upstream 96-bit track word. The refit track word on the
output has the same layout. Its fields are given below.

============  ==============  ========  =====================================
Bits          Field           Type      Unit
============  ==============  ========  =====================================
[17:0]        ``inv_r``       signed    one LSB of 1/R
[35:18]       ``phi0``        signed    one LSB of phi0
[53:36]       ``d0``          signed    one LSB of d0
[71:54]       ``tanl``        signed    one LSB of tan lambda
[89:72]       ``z0``          signed    one LSB of z0
[92:90]       ``sector``      unsigned  phi sector, 0 to 7
[95:93]       ``stub_count``  unsigned  stubs used, 0 to 6
============  ==============  ========  =====================================

2.3  Stub
=========

A stub is 64 bits. Its fields are given below. Stub u is used when u is
below ``stub_count``.

============  ==========  ========  ==============================================
Bits          Field       Type      Unit
============  ==========  ========  ==============================================
[17:0]        ``m_phi``   signed    r-phi residual against the seed, LSB of phi0
[35:18]       ``m_z``     signed    r-z residual against the seed, LSB of z0
[38:36]       ``layer``   unsigned  layer, 0 to 7
[41:39]       ``eta``     unsigned  eta bin, the material index, 0 to 7
[63:42]       reserved              ignored
============  ==========  ========  ==============================================

2.4  Handshake and framing
==========================

A beat is accepted in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. A beat is a first beat when it follows
reset or a beat accepted with ``tlast`` = 1. ``s_axis_tready`` is low while
the core is in reset. Otherwise it is high as follows:

* For a first beat, it is high when the parser can hold the beat and track
  acceptance is enabled (CTRL.PAUSE = 0 as seen in the core, the control
  domain out of reset and no table access pending), and only in odd cycles
  of the core's 16-cycle frame, which starts at 0 in the first cycle after
  a core reset.
* For the second beat of a packet, it is high only in even cycles of the
  frame, when the tile that owns the cycle (tile k in cycle 2k) is ready.
  From cycle 4 of the frame after a core reset that tile is always ready
  (Specification, section 2.4).
* While the rest of a malformed packet is discarded, it is high.

While acceptance is enabled, every beat offered from cycle 4 after a core
reset is accepted in the cycle in which it is offered or in the next one,
whatever the gaps before it. A stream at full rate waits at most once when
it starts or resumes. These rules hold at two passes per update or fewer
(COV_TERMS_PER_PASS of 5 or more). At three passes the first beat has no
phase rule, and the second beat is accepted when some tile is ready, a
tile being ready when its ``trk_ready`` promise (section 5.2) covers the
track and it received no track in the last 16 cycles.

A packet whose first beat was accepted is completed even when acceptance is
stopped before its second beat. Gaps of any length between beats are
allowed.

Malformed packets are dropped whole. They produce no output and count once
in DROPPED. A packet is malformed in the following cases:

* Its first beat has ``tlast`` = 1 (a one-beat packet).
* Its second beat has ``tlast`` = 0. The beats that follow are discarded up
  to and including the next beat with ``tlast`` = 1.
* Its ``stub_count`` is 7. This is judged when the second beat is accepted.

======================
3  Output stream
======================

Each well-formed track gives one output beat, in input order, with
``m_axis_tvalid`` and ``m_axis_tlast`` high for one cycle. If the last beat
of the track is accepted in cycle T, the output beat is in cycle
T + ``TRACK_LATENCY``, which is T + 207 at the planned sizing and
T + 11 + 98 x ceil(9 / ``COV_TERMS_PER_PASS``) in general. ``m_axis`` has no
ready, and the receiver must take a beat in every cycle. In every cycle
without a beat ``m_axis_tdata`` is zero, from the 16th cycle after the core
leaves reset.

The fields of the output beat are given below.

============  =============================================================
Bits          Field
============  =============================================================
[95:0]        refit track word, with parameter i = sat(seed_i + dx_i), and
              ``sector`` and ``stub_count`` copied from the header
[98:96]       r-phi chi-square bin, 0 to 7
[101:99]      r-z chi-square bin, 0 to 7
[109:102]     hit pattern, bit L set when a used stub has layer L
[110]         reciprocal flag
[111]         saturation flag
[127:112]     total chi-square, min(chi2_rphi + chi2_rz, 65535)
============  =============================================================

The bin of block b is the number of k in 0 to 6 for which chi2_b is greater
than BIN_THR[k] of that block, compared as unsigned 16-bit numbers.

=================
4  Arithmetic
=================

Results are bit-exact to this section and to the reference model
(``model/esker_model.py``). The formulas below are written in Python on
unbounded integers, with ``>>`` as an arithmetic shift.

4.1  Number formats
===================

Every quantity is an integer in units of the LSBs of the parameters that it
belongs to. The formats are listed below. "Measured LSB" is the LSB of phi0
for r-phi stub updates, of d0 for the beamline constraint, and of z0 for r-z.

=======================================  =======  ========  ==========================================
Quantity                                 Bits     Type      Unit
=======================================  =======  ========  ==========================================
seed and refit parameters, dx_i          18       signed    LSB of parameter i
m_phi, m_z, r_phi, r_z, m_bl             18       signed    measured LSB
P_t for t = (i, j)                       18       signed    LSB_i x LSB_j
HP_i                                     18       signed    LSB_i x measured LSB
S_phi, S_z                               18       signed    measured LSB squared
Vphi, Vz, BL_VAR                         18       unsigned  measured LSB squared
MS                                       12       unsigned  added as is to P11 and P33
hc, hd, ht                               14       signed    12 fraction bits
SECTOR_COS, SECTOR_SIN                   17       signed    15 fraction bits
BS_X, BS_Y                               18       signed    LSB of d0
R_phi, R_z                               18       unsigned  about 2^26 / S
chi2_rphi, chi2_rz, total chi-square     16       unsigned  4 fraction bits
=======================================  =======  ========  ==========================================

4.2  Primitives
===============

The rounding and saturation primitives are::

    rnd(x, s)    = (x + (1 << (s - 1))) >> s        # s >= 1, round half up
    sat(x)       = min(max(x, -2**17), 2**17 - 1)   # 18-bit signed
    usat16(x)    = min(max(x, 0), 2**16 - 1)
    mul(a, b, s) = sat(rnd(a * b, s))               # product, round half up, saturate

4.3  Track state and updates
============================

The state indices are 0 ``inv_r``, 1 ``phi0``, 2 ``d0`` (r-phi block), 3
``tanl`` and 4 ``z0`` (r-z block). The covariance terms are the upper
triangle, with term index t as follows:

=====  =====  =====  =====  =====  =====  =====  =====  =====
t0     t1     t2     t3     t4     t5     t6     t7     t8
=====  =====  =====  =====  =====  =====  =====  =====  =====
P00    P01    P02    P11    P12    P22    P33    P34    P44
=====  =====  =====  =====  =====  =====  =====  =====  =====

Terms t0 to t5 are in the r-phi block and t6 to t8 in the r-z block. blk(x)
below is the block of a term or state index, and R_blk(x) the reciprocal of
that block.

At entry dx = 0, P = INIT_COV (from the core copy of the configuration), both
chi-square sums are 0, both flags are 0, and the hit pattern is set from the
layers of the used stubs. Updates u = 0 to 6 follow in order. Update u below
6 is a stub update with stub u, and it is null when u is at or above
``stub_count``. Update 6 is the beamline constraint and is never null. A
null update changes nothing (state, chi-square, flags, hits) and reads no
memory.

4.4  Coefficients and measurement
=================================

A stub update with a stub on layer L uses these coefficients:

* r-phi, H = (hc, hp, hd) = (LAYER_HC[L], 1, LAYER_HD[L])
* r-z, H = (ht, 1) = (LAYER_HT[L], 1)

Its measurement is (m_phi, m_z) of the stub, and its variances come from the
material table entry at address ``{layer, eta}`` (layer in [5:3], eta in
[2:0]). The 28-bit entry is decoded as follows.

=========  ======  ======================
Bits       Field   Value used
=========  ======  ======================
[8:0]      vp      Vphi = vp << 5
[17:9]     vz      Vz = vz << 5
[27:18]    ms      MS = ms << 2
=========  ======  ======================

The beamline constraint uses the r-phi coefficients H = (0, 0, 4096), the
variance Vphi = BL_VAR and no MS. Its r-z block is untouched and its r-z
chi-square does not change. Its measurement is the residual of the seed's d0
against the beamspot projected on the seed's sector s::

    proj = sat(rnd(BS_Y * SECTOR_COS[s] - BS_X * SECTOR_SIN[s], 15))
    m_bl = sat(proj - d0s)                                   # d0s = seed d0

4.5  First pass
===============

The first pass of a non-null update computes the following, all from the
state before the update. For the beamline constraint hp = 0, m_phi is
replaced by m_bl, and only the r-phi lines apply::

    HP0 = sat(mul(hc,P00,12) + hp*P01 + mul(hd,P02,12))
    HP1 = sat(mul(hc,P01,12) + hp*P11 + mul(hd,P12,12))
    HP2 = sat(mul(hc,P02,12) + hp*P12 + mul(hd,P22,12))
    HP3 = sat(mul(ht,P33,12) + P34)
    HP4 = sat(mul(ht,P34,12) + P44)
    r_phi = sat(m_phi - mul(hc,dx0,12) - hp*dx1 - mul(hd,dx2,12))
    r_z   = sat(m_z - mul(ht,dx3,12) - dx4)
    S_phi = sat(mul(hc,HP0,12) + hp*HP1 + mul(hd,HP2,12) + Vphi)
    S_z   = sat(mul(ht,HP3,12) + HP4 + Vz)
    (R_phi, f_phi) = recip(S_phi)
    (R_z, f_z)     = recip(S_z)

4.6  Reciprocal
===============

The reciprocal takes S as an 18-bit signed number and uses a 64-entry seed
and one Newton step::

    def recip(S):
        bad = S <= 0
        s = max(S, 1)
        k = s.bit_length() - 1                   # 0..16
        m = s << (16 - k)                        # 2^16 <= m < 2^17
        y0 = RECIP_SEED[(m >> 10) & 63]          # section 4.10
        t = rnd(m * y0, 16)                      # about 2^17
        e = (1 << 18) - t
        y1 = rnd(y0 * e, 17)                     # about 2^17 / (m / 2^16)
        if k <= 9:
            R = y1 << (9 - k)
            clamp = R > 2**18 - 1
            R = min(R, 2**18 - 1)
        else:
            R = rnd(y1, k - 9)
            clamp = False
        return R, bad or clamp                   # R about 2^26 / S

The flag is set for exactly the values of S below 256, where R would not fit
in 18 bits. For every S from 256 to 2^17 - 1, R is within 0.1% of 2^26 / S.

4.7  Products and write-back
============================

The products formed beside the reciprocal and the updated values are::

    q_t     = mul(HP_i, HP_j, 17)                # term t = (i, j)
    g_i     = mul(HP_i, r_blk(i), 8)             # i = 0..4
    c_b     = mul(r_b, r_b, 8)                   # b in (phi, z)
    u_t     = mul(q_t, R_blk(t), 9)
    dx_i'   = sat(dx_i + mul(g_i, R_blk(i), 18))
    chi2_b' = usat16(chi2_b + mul(c_b, R_b, 14))
    P_t'    = sat(P_t - u_t + ms_t)              # ms_t = MS for t3 and t6 on stub
                                                 # updates, else 0

For the beamline constraint only the r-phi block changes (HP0 to HP2, r_phi,
S_phi, dx0 to dx2, chi2_rphi, t0 to t5). Every term of an update is computed
from the covariance before that update, whichever pass writes it.

4.8  Flags and output
=====================

Both flags are sticky over the track and cleared at entry. They change no
value.

* The reciprocal flag is set by any non-null update whose ``recip()``
  returned a flag, for r-phi or, on stub updates, for r-z.
* The saturation flag is set by a clamp in the final ``sat()`` of a dx_i' or
  P_t' write-back, in the ``usat16()`` of a chi2_b', or in an output
  parameter sat(seed_i + dx_i). Clamps inside ``mul()`` and in the ``sat()``
  of HP, r, S, proj and m_bl do not set it.

Output parameter i is sat(seed_i + dx_i).

4.9  Passes
===========

With N = ``COV_TERMS_PER_PASS`` an update takes NP = ceil(9 / N) passes. Pass
p updates the terms t = p x N + l for lanes l = 0 to N - 1 with t below 9.
The first pass also updates dx, the chi-square sums and the flags. The
passes change only the timing, never a result.

4.10  Constant tables
=====================

The constants are defined in ``rtl/esker_pkg.sv``. The coefficients by
layer (12 fraction bits) are given below.

=========  =======  =======  =======  =======  =======  =======  =======  =======
Layer      0        1        2        3        4        5        6        7
=========  =======  =======  =======  =======  =======  =======  =======  =======
LAYER_HC   -368     -576     -816     -1088    -1408    -1728    -2080    -2400
LAYER_HD   -2849    -1820    -1285    -964     -745     -607     -504     -437
LAYER_HT   736      1152     1632     2176     2816     3456     4160     4800
=========  =======  =======  =======  =======  =======  =======  =======  =======

The sector centre angles (15 fraction bits) are given below.

============  =======  =======  =======  =======  =======  =======  =======  =======
Sector        0        1        2        3        4        5        6        7
============  =======  =======  =======  =======  =======  =======  =======  =======
SECTOR_COS    6393     18205    27246    32138    32138    27246    18205    6393
SECTOR_SIN    -32138   -27246   -18205   -6393    6393     18205    27246    32138
============  =======  =======  =======  =======  =======  =======  =======  =======

The table gives the centres of one half of the tracker, -78.75 to +78.75
degrees in steps of 22.5 degrees. The block of the other half takes sector
s as centred 180 degrees away, and it is loaded with BEAMSPOT_X and
BEAMSPOT_Y negated, so neither may be -131072 there. Negating both coordinates gives the same projection
(section 4.4), bit for bit, as negating SECTOR_COS and SECTOR_SIN, which
turns every centre by 180 degrees.

The reciprocal seed is RECIP_SEED[i] = round(2^24 / (129 + 2i)), 17 bits
unsigned. Its values, eight to a row, are given below.

======  ========  ========  ========  ========  ========  ========  ========  ========
i       +0        +1        +2        +3        +4        +5        +6        +7
======  ========  ========  ========  ========  ========  ========  ========  ========
0       130056    128070    126144    124276    122461    120699    118987    117323
8       115705    114131    112599    111107    109655    108240    106861    105517
16      104206    102928    101680    100462    99273     98112     96978     95870
24      94787     93727     92692     91679     90688     89718     88768     87839
32      86929     86037     85164     84308     83469     82646     81840     81049
40      80274     79513     78766     78034     77314     76608     75915     75234
48      74565     73908     73263     72629     72005     71392     70790     70198
56      69615     69042     68478     67924     67378     66841     66313     65793
======  ========  ========  ========  ========  ========  ========  ========  ========

==============================
5  Tile ports and timing
==============================

5.1  Ports
==========

The ports of ``refit_tile`` are listed below. All are synchronous to
``clk``.

==================  =====  =====  ===============================================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================================
``clk``             in     1      core clock
``rst_n``           in     1      synchronous reset, active low, from the top's synchronizer
``trk_valid``       in     1      beat valid
``trk_last``        in     1      beat 1 marker
``trk_data``        in     180    packed beat, see below
``trk_ready``       out    1      registered look-ahead promise (section 5.2)
``res_valid``       out    1      result valid
``res_data``        out    138    result word, see below
``bank_ce``         out    1      stub bank chip enable
``bank_we``         out    1      stub bank write enable
``bank_addr``       out    8      ``{1'b0, slot[3:0], index[2:0]}``, index 1 to 5
``bank_wdata``      out    42     stub bits [41:0]
``bank_rdata``      in     42     read data, in the cycle after ``bank_ce``
``mtab_ce``         out    1      material table chip enable
``mtab_we``         out    1      material table write enable
``mtab_addr``       out    6      ``{layer, eta}``
``mtab_wdata``      out    28     table entry
``mtab_rdata``      in     28     read data, in the cycle after ``mtab_ce``
``cfg_bs_x``        in     18     BEAMSPOT_X, signed
``cfg_bs_y``        in     18     BEAMSPOT_Y, signed
``cfg_bl_var``      in     18     BL_VAR, unsigned
``cfg_init_cov``    in     162    INIT_COV t0 to t8, term t in bits [18t+17:18t]
``tload_valid``     in     1      one-cycle table access request
``tload_write``     in     1      1 for a write, 0 for a read
``tload_addr``      in     6      table entry
``tload_wdata``     in     28     write data
``tload_rdata``     out    28     read data
``scan_en``         in     1      scan enable, test enable of the clock gates
``test_mode``       in     1      test mode, not used inside the tile
``scan_in``         in     4      scan chain inputs
``scan_out``        out    4      scan chain outputs, tied low in the RTL
==================  =====  =====  ===============================================================

The packed beat carries the header and bits [41:0] of each stub, as given
below.

======  ============  ============================
Beat    Bits          Field
======  ============  ============================
0       [95:0]        header
0       [137:96]      stub 0 [41:0]
0       [179:138]     stub 1 [41:0]
1       [41:0]        stub 2 [41:0]
1       [83:42]       stub 3 [41:0]
1       [125:84]      stub 4 [41:0]
1       [167:126]     stub 5 [41:0]
1       [179:168]     zero
======  ============  ============================

The result word has the following fields.

============  ===============================================
Bits          Field
============  ===============================================
[95:0]        refit track word (section 3)
[111:96]      chi2_rphi
[127:112]     chi2_rz
[135:128]     hit pattern
[136]         reciprocal flag
[137]         saturation flag
============  ===============================================

5.2  Cycle timing
=================

The timing at the tile ports is fixed as follows. A is the cycle in which
beat 1 of a track is at the tile port.

* Beat 0 is at the port in cycle A - 1 and beat 1 in cycle A, always in
  consecutive cycles, with ``trk_valid`` high in both and ``trk_last`` high
  with beat 1.
* ``res_valid`` is high for exactly one cycle, A + ``TILE_LATENCY``, where
  ``TILE_LATENCY`` = 4 + 14 x 7 x NP (200 at NP = 2). This holds whatever
  the loop wait was, because the tile pads a wait of zero by one cycle.
  ``res_data`` is not defined in other cycles, and the top masks it with
  ``res_valid``.
* ``trk_ready`` high in cycle t promises that a track whose beat 1 is at the
  port in cycle t + ``TRK_LEAD`` (5) finds a free loop slot at its arrival
  phase or the next. The top sends a tile at most one track in any
  ``DISPATCH_SPACING`` (16) consecutive cycles.
* A track enters the loop slot at its arrival phase if it is free, else the
  next one.
* Stubs 1 to 5 are written into the stub bank at ``{slot, index}`` in cycles
  without a loop read, all of them before the next track arrives and before
  the track's first stub read.
* The loop reads the stub bank at most once per cycle, at a fixed stage. It
  reads the material table once per non-null stub update, in the first pass,
  at a fixed stage. For stub 0 the address comes from the input beat.
* ``tload_valid`` is high only while the block is paused and empty, when the
  tile holds no track. A read requested in cycle t gives ``tload_rdata``
  from cycle t + ``TLOAD_LATENCY`` (4), held until the next read.
* ``cfg_*`` is static while the tile holds a track.

Assertions in the tile check the slot entry, the stub writes and the table
access rule.

=====================
6  Register map
=====================

6.1  Registers
==============

The registers are 32-bit words at byte addresses on the AXI4-Lite port.
Address bits [1:0] are ignored. The map is given below. Reset values are
set by the control reset, except those of the counters, which are set by
the core reset.

=========  ===============  ======  ==================  =========  ===============================================
Address    Name             Access  Reset               Guard      Bits
=========  ===============  ======  ==================  =========  ===============================================
0x000      CTRL             RW      0x0000_0001         none       [0] PAUSE
0x004      STATUS           RO      live                none       [0] STOPPED, [1] EMPTY, [2] CORE_RESET,
                                                                   [3] TABLE_BUSY
0x008      BUILD            RO      constant            none       [7:0] COV_TERMS_PER_PASS, [15:8] passes per
                                                                   update, [31:16] 0xE5C7
0x010      BEAMSPOT_X       RW      0                   config     [17:0] signed, LSB of d0
0x014      BEAMSPOT_Y       RW      0                   config     [17:0] signed, LSB of d0
0x018      BL_VAR           RW      4096 (0x1000)       config     [17:0] unsigned
0x020+4t   INIT_COV[t]      RW      see below           config     [17:0] signed, t = 0 to 8
0x060+4k   BIN_THR[k]       RW      see below           config     [15:0] r-phi, [31:16] r-z, k = 0 to 6
0x080      TABLE_ADDR       RW      0                   none       [5:0] ENTRY, [10:8] TILE, [16] BROADCAST
0x084      TABLE_DATA       RW      none                table      [27:0] table entry
0x100      TRACKS_IN        RO      0                   core       [31:0] well-formed tracks accepted
0x104      TRACKS_OUT       RO      0                   core       [31:0] output beats
0x108      DROPPED          RO      0                   core       [31:0] malformed packets
0x10C      FLAGGED          RO      0                   core       [31:0] output beats with either flag set
=========  ===============  ======  ==================  =========  ===============================================

INIT_COV resets to 8192 (0x2000) for the diagonal terms t0, t3, t5, t6 and
t8, and to 0 for the others. BIN_THR[k] resets to 32 << k in both halves, so
BIN_THR[0] reads 0x0020_0020 and BIN_THR[6] reads 0x0800_0800. BUILD reads
0xE5C7_0205 at the planned sizing.

Unused bits read 0, and register fields read back as written. Sign bits
above bit 17 are not stored, so a field written with 0xFFFF_FFFF reads
0x0003_FFFF.

6.2  Status and table access
============================

The STATUS bits are defined below.

=======  ==============  ======================================================================
Bit      Name            Set while
=======  ==============  ======================================================================
0        STOPPED         track acceptance is stopped (PAUSE seen in the core, a table access
                         pending, or the core in reset)
1        EMPTY           no packet is partly received and no track is in the top's pipelines,
                         the tiles or the output path. A malformed packet counts as partly
                         received until its closing beat with ``tlast`` = 1.
2        CORE_RESET      the core is in reset
3        TABLE_BUSY      a table access is in progress, from the ``ctrl_clk`` edge after the
                         access is accepted until its response is valid
=======  ==============  ======================================================================

A write to TABLE_DATA writes bits [27:0] to entry ENTRY of the material
table of tile TILE, or of every tile when BROADCAST is 1. A read of
TABLE_DATA returns entry ENTRY of tile TILE in bits [27:0], whatever the
value of BROADCAST. A table access uses TABLE_ADDR as it was in the cycle in
which the access was accepted. Table contents are not reset and are
undefined after power-up.

The counters are 32 bits wide and wrap. TRACKS_IN counts at the acceptance
of the last beat of a well-formed track, DROPPED once per malformed packet,
TRACKS_OUT at each output beat, and FLAGGED at each output beat with bit 110
or 111 set. The control reset does not change them.

6.3  Responses
==============

Every access completes with OKAY unless a rule below gives SLVERR. An access
that completes with SLVERR changes nothing, and its read data is 0.

==============  ======================================================================
Guard           Rule
==============  ======================================================================
none            Reads and writes complete with OKAY.
config          Reads complete with OKAY. A write completes with OKAY and takes
                effect only while PAUSE = 1, STOPPED = 1 and EMPTY = 1. Otherwise it
                completes with SLVERR.
table           A read or a write completes with OKAY only while PAUSE = 1,
                STOPPED = 1, EMPTY = 1 and CORE_RESET = 0. Otherwise it completes
                with SLVERR.
core            A read completes with SLVERR while the core is in reset. A read in
                progress when the core enters reset completes with OKAY if the core
                registered its response before that, and with SLVERR otherwise
                (Specification, section 5.2).
RO registers    A write completes with SLVERR.
unmapped        A read or a write of an address not in the map completes with SLVERR.
==============  ======================================================================

The config and table guards judge an access in the ``ctrl_clk`` cycle after
it is accepted, with PAUSE, STOPPED, EMPTY and CORE_RESET as CTRL and STATUS
show them in that cycle.

One write and one read can be in progress at once, independently of each
other. A write is accepted at the later of its address and data handshakes,
and a read at its address handshake. A new write address or write data is
not accepted until the response of the previous write has been accepted,
and a new read address is not accepted until the response of the previous
read has been accepted.

==================================
7  Requests that meet
==================================

The outcome of every case in which two requests can meet on one address or
resource is given below. Where the order is free, either outcome listed is
correct, and the testbench must accept both.

=======================================  ====================================================================
Case                                     Outcome
=======================================  ====================================================================
Stub bank, loop read and stub write in   The read is served. The write waits for a cycle without a read and
one cycle                                still completes before the next track arrives and before the
                                         track's first stub read.
Stub bank, write to a slot and reads of  They never meet. A slot is given to a new track only after its
its previous track                       previous track has left the loop.
Material table, loop read and table      They never meet. A table access reaches the tiles only while the
access                                   block is paused and empty, and at other times it completes with
                                         SLVERR and reaches no tile.
PAUSE set while tracks are accepted      A first beat accepted before the core sees PAUSE is refit normally,
                                         and the order against the write is free. No first beat is accepted
                                         after the 3rd ``clk`` edge following the ``ctrl_clk`` edge at which
                                         the write is accepted. A packet whose first beat was accepted
                                         completes. EMPTY rises after the last output beat, and stays low
                                         while a packet is partly received.
Configuration write outside a pause      SLVERR, no change. Tracks are refit with the configuration as it
                                         was.
Configuration write while paused and     OKAY. Every track accepted after PAUSE is cleared is refit with the
empty                                    new value.
Read and write accepted in one           The read returns the state before the write. A TABLE_DATA read uses
``ctrl_clk`` cycle                       TABLE_ADDR as it was before the write.
TABLE_DATA write and read accepted in    The write is done first, then the read. A read of the written entry
one ``ctrl_clk`` cycle                   of the written tile returns the new value.
TABLE_DATA read and write accepted in    They are done in the order of acceptance, also when the second is
different ``ctrl_clk`` cycles            accepted before the response of the first.
Write that clears PAUSE and a table      The table access is judged with PAUSE = 1 and completes with OKAY.
access accepted in one cycle             Acceptance stays stopped until every accepted table access has
                                         completed (TABLE_BUSY = 0).
Counter read while the counter counts    The value of one ``clk`` cycle in the window from the acceptance of
                                         the read to its response, all 32 bits from that cycle. Whether an
                                         event within one ``clk`` cycle of that window is counted is free.
STATUS read while a bit changes          The value of one ``clk`` cycle between the acceptance of the read
                                         and its response.
Core reset during a table access or      An access whose response the core registers before it enters reset
counter read                             completes with OKAY, with the read data or the table write as
                                         without the reset (Specification, section 5.2). Any other
                                         completes with SLVERR and read data 0. An interrupted table write
                                         leaves the old or the new entry (order free).
Core reset during a packet               The accepted beats and all tracks in flight are lost without output
                                         (Specification, section 5.2).
Control reset during an AXI4-Lite        The transaction is abandoned without a response. A table write
transaction                              already passed to the core leaves the old or the new entry (order
                                         free). A broadcast write leaves the old entry in every tile or the
                                         new entry in every tile.
Control reset during a packet            The packet completes and is refit. No new first beat is accepted
                                         until software clears PAUSE.
Access in the first cycle after          The ready outputs stay low until the control domain has seen two
``ctrl_rst_n`` rises                     ``ctrl_clk`` edges in reset. The access is then accepted and
                                         completes normally.
Access to TABLE_DATA or a counter in     The core leaves reset by the 3rd ``clk`` edge after ``rst_n``
the first cycle after ``rst_n`` rises    rises. An access that reaches the core before then completes with
                                         SLVERR, and one after it with OKAY (order free).
=======================================  ====================================================================
