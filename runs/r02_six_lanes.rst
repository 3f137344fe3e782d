=========================================================
R02 to R04: six lanes, and the swap bus out of the lanes
=========================================================

R02 placed the six-lane RTL on a 1,727.5 um core. R04 placed it again after the lanes
registered their store word and setup repair ran at placement. Clocks are ideal.

========================== ============= =============
Item                       R02           R04
========================== ============= =============
Setup WNS / TNS (slow)     -1.06 / -79.7 -0.34 / -4.95
Hold WNS (fast, no repair) -0.28         -0.28
Cell area                  --            994,500 um2
Utilisation                57.9%         57.9%
========================== ============= =============

R02's worst groups, from the placed paths::

    -1.06   28 ends   9 levels  8.75 ns  4.12 ns buffers  store_word -> ram_write_data
    -0.97   15 ends  10 levels  8.70 ns  2.41 ns buffers  store_word -> measure_low
    -0.63   20 ends  46 levels  8.56 ns  1.72 ns buffers  u_solver state -> scaled_error

Cause and fix
=============

The store word left the sequencer, crossed the lane array to all six lanes, selected one
of six state words in each, and came back to the sequencer's lane multiplexer and the RAM
input register in one cycle: about 1,760 um of wire and 4.1 ns of buffers. The lanes now
register their answer to a word given a cycle ahead, so the swap bus starts at a flop and
the swap keeps its schedule. Setup repair at placement, with rebuffer chains removed and
repair buffers joined to their lane's fence, took the rest. R04's worst path is still the
sequencer's lane multiplexer into ``ram_write_data`` (-0.34 ns), within 5% of the period.

A synthesis mapped at 5,000 ps instead of 8,510 ps placed at -0.79 ns and was dropped.

.. image:: images/r04_place_6lanes.png
