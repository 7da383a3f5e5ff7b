.. ============================================================================
.. 001_slice_queue_depth.rst : slice cell count and request-queue depth
.. ============================================================================

=====================================
Run 001: slice queue depth from cells
=====================================

The slice was synthesized with ORFS (``make slice-synth``, CORNER WC, LVT
and RVT) at three request-queue depths, on the slice RTL of commit 8192eb2.
Each count is the ``design hierarchy`` total of ``reports/synth_stat.txt``,
the six SRAMs included.

=================  ==============  ==========
REQ_QUEUE_DEPTH    Slice cells     Flops
=================  ==============  ==========
8                  8,768
16                 10,056          1,535 (1)
24                 11,359          1,743
=================  ==============  ==========

(1) Flop counts from Yosys generic synthesis of the same RTL.

Every step of eight entries adds about 1,300 cells, so no accepted depth
comes near the planned 22,000. Depth 24 is the nearest and is now set in
rfa_pkg. The planned size was an estimate; the slice logic that the
specification asks for needs about half of it. No logic is added to reach
the planned figure.

Placement of the depth-24 netlist (commit 2377c57) on the trial outline (148.176 x 110.16 um,
``make slice-place``, NUM_CORES 4, 1 min 47 s) gave the figures below.

===========================  ==============
Figure                       Value
===========================  ==============
placed cells                 10,836
utilization                  48.9 %
setup WNS at SS (placement)  +70.4 ps
setup TNS at SS              0
===========================  ==============

The worst paths start at ``u_req_queue/head_way`` and end in the queue's
entry registers. The utilization is below the planned 53 % because the
netlist is smaller than planned. The outline is fixed at RTL freeze, and a
smaller 4:3 outline of about 14,600 um2 of core (7,715 um2 of cells and SRAMs at 53 %) is then needed.
