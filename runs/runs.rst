..
   ==========================================================================
   runs.rst : table of flow runs
   ==========================================================================

==================
Snipefly-TDEC runs
==================

1. Runs
=======

Every run that decided something is listed below, with the stage it reached
and its figures at the slow corner in the ``func`` mode. A record of each
stands beside this table.

=====  =============================  ==========  =========  ========  =========  ========  ======  ==============
Run    Record                         Stage       WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC     Cell area (um2)
=====  =============================  ==========  =========  ========  =========  ========  ======  ==============
R01    r01_first_synthesis.rst        synthesis   +0.12 est  0         n/a        n/a       n/a     1,363,265
R02    r02_placement.rst              placement   +0.142     0         -0.692     1,426     n/a     1,621,856
R03    r02_placement.rst              clock tree  +0.351     0         +0.100     n/a       n/a     n/a
=====  =============================  ==========  =========  ========  =========  ========  ======  ==============

Hold at placement is read with ideal clocks, so the SRAM inputs show the
hold that the clock tree and its repair then fix. The overflow of R02 is
that of a trial global route of the placed design.
