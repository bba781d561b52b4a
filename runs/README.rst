=====================================
Irenax-P0F runs
=====================================

Every run that decided something has a record in this folder. The following
table lists the runs in order. Slacks are at the slow corner for setup and the
fast corner for hold, in ps. A dash means that the stage did not produce the
figure.

======  ==========  =====  ================  ======  ======  =====  ========  =====  ==========  ======================================
Run     Commit      Level  Stage reached     WNS     TNS     Hold   Overflow  DRC    Area (um2)  Record
======  ==========  =====  ================  ======  ======  =====  ========  =====  ==========  ======================================
r01     1d820f9     tile   synthesis         -       -       -      -         -      2,609       r01_tile_sizing.rst
======  ==========  =====  ================  ======  ======  =====  ========  =====  ==========  ======================================
