..
   ==========================================================================
   r36_clock_tree_1_3_1.rst : clock tree of release 1.3.1
   ==========================================================================

====================================
R36: the clock tree of release 1.3.1
====================================

1. Start
========

Release 1.3's latest ``clk`` register arrives 2.201 ns after the port at
the slow corner on extracted parasitics, against 2.0 ns (run R34). Its
budget (specification, section 11.4.1) puts the cause below the centre:
the free branch runs through three ``buf_8`` hubs and two repeaters, and
the balance padded the latest tap once more than it needed. Every trial
below was laid out from release 1.3's synthesis through every stage, with
the spare clusters placed ahead of the tree (section 4), and judged by the
own clock report and ``make clock-budget`` on its extracted layout, at both
corners. The trials ran in scratch copies of the working tree, which were
not kept. ``scripts/clock_budget.tcl`` and the tap tables
(``flow/clock_balance_table.tcl``) gave the arrivals quoted below.

2. Trials
=========

Each trial is given with its change over the trial it names, its
insertion and skew at the slow corner, and its pads. The structural
latest is the latest extracted register arrival with every tap's pads
taken out, the floor that no balance can go below. The fast corner's
insertion stayed between 0.88 and 0.99 ns, skew between 0.11 and
0.18 ns, in every trial that kept the fanout limit.

=====  =====================================================  =========  ======  =====  ==========
Trial  Change                                                 Insertion  Skew    Pads   Structural
                                                              (ns)       (ns)           latest (ns)
=====  =====================================================  =========  ======  =====  ==========
R34    release 1.3: ``buf_8`` hubs, 4 centre hubs of 8        2.201      0.235   1,955  n/a
a      ``buf_16`` hubs, free taps in heads of up to 16 taps   2.867      1.181   1,908  n/a
       placed as gates, centre hubs of 4 heads
b      a, with centre hubs of 6 heads                         2.034      0.275   1,934  n/a
c      b, ``buf_16`` taps, two hubs below gates of over 16    2.156      0.305   2,118  n/a
       taps
d      b, pads rounded down                                   1.997      0.275   1,775  n/a
e      b, balance refitted to the new tree                    2.066      0.236   2,103  1.922
f      e, repeaters every 1,000 um                            2.063      0.230   2,116  n/a
g      e, gates up to 1,000 um from the centre                2.109      0.244   2,297  1.966
h      e, gates 4 and free heads 8 to a centre hub, free      2.042      0.218   1,851  1.912
       heads of up to 40 taps
i      h, taps of up to 32 registers                          2.783      1.251   2,364  n/a
j      i, ``buf_16`` taps                                     2.845      1.208   2,318  n/a
k      h, pads from the extracted arrivals of h               2.015      0.191   n/a    1.912
l      k, pads aimed 0.03 ns early and rounded down           1.965      0.253   n/a    1.912
m      h, pads from its own first layout, aimed 0.04 ns       1.976      0.202   1,523  1.903
       early, nearest chain
n      m, each tap's pad speed from the first layout          1.943      0.179   1,514  1.903
o      n, spares with a 100 um grid counted as logic          2.026      0.226   1,624  1.920
p      o, with the grid's edge row, pads aimed 0.08 ns early  1.935      0.231   1,326  1.914
=====  =====================================================  =========  ======  =====  ==========

Trials a, i and j broke the Liberty fanout limit of eight: in a the
trunk's last buffer drove twelve centre hubs, and in i and j the group
gates' first hubs drove more than eight taps. Repair then buffered those
nets with ``buf_1`` cells (0.68 ns in a). ``flow/clock_tree_1_3_1.tcl``
now stops when the centre hubs outnumber the fanout limit.

Trial d measured setup +0.160 ns and hold +0.080 ns, and trial l
+0.180 and +0.082 ns with 148.55 mW over the workload window, of which
24.90 mW in the clock network (``signoff run --only power,slack``). The
power, setup and hold of the other trials were not measured.

3. What set the insertion
=========================

Three findings decided the tree.

* ``buf_16`` hubs and a free side split into heads that stand as gates
  do took the latest tap input from 1.90 ns (release 1.3's west free
  branch) to 1.60 ns, and left the gated branches as the latest: the
  four group gates, with hubs that drive eight legs of up to 2,250 um.
  Moving gates further out (g), longer repeater spacing (f), stronger
  taps (c, j), two hubs below a gate (c) and smaller taps (i) each made
  the latest branch later or broke the fanout limit.
* A gated head's centre hub is loaded lightly once the gates go four to
  a hub and the free heads, 0.3 ns earlier, eight to a hub (h).
* With the structure at about 1.91 ns, the balance decided the rest.
  Placement estimates predicted the extracted tap arrivals to 0.025 ns
  (standard deviation) after a refit, 0.045 ns before, with single taps
  0.06 ns out, so every balance on estimates put some padded taps past
  the structural latest (b to h). A first layout's extracted arrivals,
  read back by the next layout of the same tree, drifted by 0.009 ns
  (standard deviation), and its pad chains, measured tap by tap, predict
  the next layout's chains to 0.005 ns, against 0.013 ns for a fixed
  count (trials h, k and l).

4. Balance from the extracted first layout
==========================================

Release 1.3.1's clock stage therefore runs twice. The first layout
(flow variant ``release_1_3_1_first``) balances on estimates, with the
refitted scales (0.935 for the buffers, 1.048 for a gate) and a chain of
``n`` pads counted as 0.095 ``n`` + 0.046 ns. ``make
clock-balance-table-1.3.1`` lays it out and writes
``flow/clock_balance_1_3_1.tsv``, which holds each tap's extracted arrival
at the input of its pad chain, its delay down to its registers and its
pad chain's delay. The release layout reads that table, pads each tap
toward 0.04 ns before the latest tap, with the chain that comes nearest
once scaled by the tap's own chain speed, and stops if any tap is missing
from the table.

5. Result
=========

Trial p is release 1.3.1's layout (commit 0d64ae5), which a rebuild from
the committed table gave again byte for byte (DEF sha256 72121b13...0717).
Its own clock report on the extracted layout gives the figures below.

===========  ======  =======================  =========  ========
Clock        Corner  Min / mean / max (ns)    Skew (ns)  Levels
===========  ======  =======================  =========  ========
``clk``      slow    1.704 / 1.824 / 1.935    0.231      12
``clk``      fast    0.736 / 0.804 / 0.862    0.126      12
``reg_clk``  slow    0.549 / 0.553 / 0.558    0.009      8
===========  ======  =======================  =========  ========

The SRAM clock pins lead their capture flops by 0.340 to 0.586 ns at the
slow corner. The latest register lies below a free head whose second hub
drives 2,041 um of wire, and its first pad takes 0.175 ns from that hub's
slow edge (specification, section 12.1).

Trial o showed how far the arrivals above the pads can move from the
first layout to the next: two taps under one hub came 0.091 ns later than
their table, where one hub leg was routed otherwise. Trial p therefore
aims the pads 0.08 ns early, where trial n aimed them 0.04 ns early.

The tree's cost in power is given by the record run of release 1.3.1
(run R38).

6. What was not done
====================

* The power, setup and hold of trials a to c and e to k, m, n and o were
  not measured.
* Gates cloned toward their taps, and a second trunk, were not tried.
