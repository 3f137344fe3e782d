====
Runs
====

Each row is one flow run that decided something; its record is beside this file. Slack
is at the slow corner (setup) and the fast corner (hold), in ns.

===== ====================== ================ ======= ======== ====== ======== ===== ================
Run   Stage reached          Clocks           WNS     TNS      Hold   Overflow DRC   Cell area / util
===== ====================== ================ ======= ======== ====== ======== ===== ================
R01   global placement       ideal, no repair -1.39   -52.4    -0.28  --       --    58.0%
===== ====================== ================ ======= ======== ====== ======== ===== ================

- R01: `first placement of the full RTL, 8 lanes <r01_first_placement.rst>`_
