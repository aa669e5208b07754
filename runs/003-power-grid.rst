Power grid density against the drop estimate
============================================

The flow's own static analysis after routing, at its default activity
(0.50 W for the block), showed a worst drop of 160 mV (25% of 0.63 V) with the
platform's strap pitches, concentrated over the two engines in the south-east.
The engines' register files and CORDIC stages draw most of the current and sit
farthest from the M9 straps' feed.

We halved the M5 and M6 pitch to 2.7 um, added M7 straps (0.544 um, one track
in ten) because M6 and M8 run the same way, and set M7, M8 and M9 to a
10.8 um pitch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock pitches
     - Denser grid
   * - Worst drop, VDD
     - 160 mV
     - 40.5 mV (6.4%)
   * - Worst drop, VSS
     - not recorded
     - 48 mV (7.6%)
   * - Global-route overflow
     - 21 tracks
     - 119 tracks on 117 edges, none short of tracks

The flow's estimate is still over the 3% limit, but it rests on a default
activity, not on the testbench's workload, and on the flow's own feed
assumption. Sign-off's ``power`` and ``ir`` checks, which use the workload at
SS with 4 mW for each input buffer and 2 mW for each bank, were not run in this
round. The drop is an open item until they are.
