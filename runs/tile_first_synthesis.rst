.. ===========================================================================
.. tile_first_synthesis.rst : first synthesis of the refit tile
.. ===========================================================================

####################################
Run T1 and T2: First Tile Synthesis
####################################

1  Result
=========

The tile was synthesized at full size at the slow corner, with the 888.8 ps
clock, 27 ps setup uncertainty and RVT, LVT and SLVT cells, from the RTL of
commit bc562ad and the tile synthesis script of commit 7d31ee1. The counts at
each sizing are listed below.

==========================  ==============  ========  ==========  =========  ========
Sizing                      Effort          Cells     Registers   Area um2   SLVT
==========================  ==============  ========  ==========  =========  ========
COV_TERMS_PER_PASS = 3      medium          50,853    n/a         n/a        n/a
COV_TERMS_PER_PASS = 5      medium (T1)     54,908    11,719      8,058.0    19.6%
COV_TERMS_PER_PASS = 5      high (T2)       52,653    11,719      7,902.5    15.4%
COV_TERMS_PER_PASS = 9      medium          60,833    n/a         n/a        n/a
==========================  ==============  ========  ==========  =========  ========

The synthesis log of T2 reads::

    FLOW-040 52653 cells, 11719 of them registers, area 7902.5; the clock of
    889 ps is met with 0 ps to spare

2  Sizing decision
==================

The sizing parameter is the number of covariance terms updated per pass.
Sizings of 3 and 4 miss the sustained rate (one track every 2.625 cycles in
the schedule model), so the choice is between 5 and 9. The cell count rises
with the number of lanes, and 5 comes nearest the planned 30,000 cells, so
COV_TERMS_PER_PASS stays at 5. The tile is 75% over the planned count and
within the ceiling of 60,000.

3  Cause of the excess
======================

The plan counted about 7,200 stage flops. The RTL holds 11,719 registers:
5,558 in the 14-stage ring (397 bits a stage, the seed word included), 1,904
in the slot register file of HP, 1/S and MS, about 2,040 in the gain and
reciprocal pipeline and about 1,040 in the sequencer. The pipeline registers
come from splitting every 18 x 19 product from its rounding and saturation
to hold 620 ps a stage. Parking the seed word in the stub bank would remove
about 1,300 ring flops. It was not done, because the bank port would have to
carry the full 64-bit word and three more entries a slot, and the stub write
schedule would have to be proved again.

4  Consequence
==============

At 58% utilization with scan flops (8,756.9 um2) the tile is 131.3 x 119.9
um, not 110 x 100 um, and the top outline follows at 591.5 x 308.9 um.
