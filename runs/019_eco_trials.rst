.. ============================================================================
.. 019_eco_trials.rst : trials of the release 2.0 ECO on the kept 1.2 build
.. ============================================================================

=================================================
Run 019: trials of the ECO stage on release 1.2
=================================================

The ECO stage of release 2.0 was built on a copy of the run 018 build, whose
top database is release 1.2. Every trial started from that database, so the
figures before the ECO are the same in each. The trials are listed in
order. The last one is the stage at commit 882ba0f, which the release run
(run 020) repeats from a clean checkout.

1. Size of the patch
====================

flow/eco/cones.py writes the patch from the released and the patched
synthesis. The patched copy is synthesized with the top's settings. Yosys
numbers its unnamed registers across the whole design, and ABC maps a
module anew whenever its ports change, so registers and gates of modules
that the patch never touched came out with other names and another
structure. The patched netlist therefore keeps the released netlist of
every module whose file the patch leaves alone (flow/eco/splice.py).

==============================================================  ========  =========
Patch                                                           Gates     Registers
==============================================================  ========  =========
cones cut at registers, sample size held in the clamp           7,209     73
cut at nets of equal function (truth tables up to 20 leaves)    437       69
data's next state kept as a net or module port                  390-413   69
order bit copied from bit 3 of the layout's own entries         312       69
grey OR gates put in front of the loads of the arriving data    285       68
==============================================================  ========  =========

A copied cone keeps only the gates whose function the layout lacks. The
order bit of each entry and of the head is built as a copy of bit 3 of the
layout, with the sample size in place of the slice's high bit
(eco/registers.txt, rule analog). The copy of each entry is shown equal to
the patched synthesis by truth table (64 of 65; the head's cone has more
than 20 leaves and is left to the sign-off's equiv check). The grey bits
are ORed onto the arriving row data: the layout's net of each of the 24
changed bits of arrive_data takes an OR gate in front of its loads, which
are the port and the spare entry's data multiplexers (rule insert).

2. Trials
=========

==================================  ==========  ==========  ==========
Figure                              Trial A     Trial B     Trial C
==================================  ==========  ==========  ==========
cells added                         466         367         364
cells removed                       16          16          0
cells resized                       229         184, fill   0
nets rerouted                       650         541         521
setup slack, SS                     -23.8 ps    +21.6 ps    +16.2 ps
setup slack, FF                     +166.8 ps   +191.0 ps   +190.2 ps
hold slack, SS                      +10.2 ps    +9.8 ps     +11.8 ps
hold slack, FF                      +9.1 ps     +9.2 ps     +6.3 ps
stage time                          910 s       877 s       845 s
==================================  ==========  ==========  ==========

The figures are the stage's own, from its extraction, against +21.9 ps
setup and +10.6 / +2.9 ps hold of the release database in the same
session.

Trial A put the grey OR gate after the data multiplexer of pu_row_data. Its
worst path ran from pu_row_ready, whose budget leaves 518 ps, through the
multiplexer's select to the new gate:

.. code-block:: text

   44.3  866.8 v u_row_merge/_1533_/Y (OR2x2_ASAP7_75t_SL)
  142.1 1156.1 v u_row_merge/_2184_/Y (OA211x2_ASAP7_75t_SL)
   34.4 1190.5 v u_row_merge/_2185_/Y (AO21x2_ASAP7_75t_SL)
   54.8 1245.3 v u_row_merge/u_port_grey/eco_021_/Y (OR2x4_ASAP7_75t_R)
        -23.8   slack (VIOLATED)

The setup repair to 20 ps then resized 229 cells of the layout, most on
paths that the ECO never touched, and the sweep of dead gates removed the
clock tree's 16 dummy loads (clkload0 to clkload15), which drive nothing by
design. Trial B put the OR gates in front of the multiplexers, on the
arriving data, and the pu_row_ready paths kept their slack. Its 184 resized
cells were fill cells refilled with other masters, which the stage's count
no longer includes. Trial C takes the sample size at block_take from the
request register directly, leaves alone every gate that drove nothing
before the patch, and repairs only slew and hold. It ran twice with the
same figures.

The 5.7 ps of setup that trial C loses is on the order record's write
enable. Each entry's enable now also drives the copy of bit 3:

.. code-block:: text

   48.0 1184.7 v u_order_fifo/_2094_/Y (NAND2x1_ASAP7_75t_R)
   29.7 1210.3 v u_order_fifo/_2098_/Y (AO21x1_ASAP7_75t_SL)
        16.2   slack (MET)

3. Sign-off of trial C
======================

``signoff run signoff/uyuni_rfa_eco.toml -j 6`` on the trial C build passed
30 checks, equiv, rtl, gatesim, frozen, drc and lvs among them. record
failed, because runs/signoff.csv had no row for the ECO's configuration
yet; make signoff writes it. The frozen check allowed the 68 new registers
on the clock tree and found no other change. cells_added was 364, 1.82 %
of the 20,038 placed cells. Its mutants left one survivor, the one the
release also has (rfa_clear_fabric, line 53).

The project's checks passed on the trial C top (scan shift, SLVT, channels,
port budgets, flat timing and skew), and the four-state run passed on the
patched RTL once its bench expected the grey error row. The hand-off views
of 2.0 and 1.2 were written from the same build: the top LEF, the pin table
and every slice view are byte-identical, and the top SDCs differ in the
reference register of core_clk, because the mean arrival is 2.1 ps later
with the new registers.
