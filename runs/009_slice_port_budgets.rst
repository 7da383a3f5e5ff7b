.. ============================================================================
.. 009_slice_port_budgets.rst : slice port budgets from the routed top
.. ============================================================================

=======================================
Run 009: slice budgets from routed top
=======================================

The project's port-budget check (``make check-budgets``) read the top of the
first full pass, routed on the slice of run 008, against the slice's budgets
of 400 ps on every pin. It found 199 inputs and 17 outputs over budget.

.. code-block:: text

   instance   worst input            used  budget  worst output        used  budget
   u_slice_ne scan_in[1]            677.3     400  scan_out[1]        573.2     400
   u_slice_nw scan_in[0]            567.1     400  row_valid          505.0     400
   u_slice_se scan_in[1]            674.9     400  row_valid          523.6     400
   u_slice_sw miss_ready            544.7     400  row_valid          548.7     400

The plan had assumed a top register and a wire behind every slice pin. The
top has logic of the miss arbiter, the fill path and the row merge there. The
slice's own paths had room: at 400 ps they kept 139 ps (row inputs), 180 ps
(miss), 292 ps (fill) and 326 to 398 ps (outputs) at SS. The budgets were
moved to the slice's side of that room.

=====================================  ==========  ==========
Ports                                  Before      After
=====================================  ==========  ==========
req_*, row_*, core_rst_n (input)       400 ps      450 ps
miss_* (input)                         400 ps      560 ps
fill_* (input)                         400 ps      520 ps
scan_in* in func mode                  400 ps      700 ps
every output                           400 ps      600 ps
=====================================  ==========  ==========

The slice was rebuilt twice from synthesis. The first rebuild still had
400 ps on the request and row inputs and left 1.0 ps of hold at FF after
routing, so the ECO stage ran its repair round for the first time: 133 cells
added, hold at FF +18.4 ps, the router back to 0 violations in three passes.
The second rebuild, on the budgets above, needed no round.

``signoff run signoff/rfa_slice.toml --record`` first failed the sdc check,
because the shift-mode constraints still held 400 ps and sign-off holds the
budgets in every mode. With the shift constraints on the same budgets the run
ended in SIGNOFF PASS, 27 checks passed (-j 6, 7 min 9 s).

=============================  ============  ============
Figure                         Run 008       Run 009
=============================  ============  ============
setup slack, func SS           +35.7 ps      +42.0 ps
hold slack, func FF            +8.7 ps       +8.3 ps
clock skew                     28.8 ps       29.4 ps
port skew                      18.0 ps       15.4 ps
clock latency, SS              156.8 ps      173.4 ps
IR drop                        0.58 %        0.65 %
cell area                      1,753 um2     1,737 um2
power at the workload          47.3 mW      47.3 mW
=============================  ============  ============

The top has not yet been rebuilt on this slice, so the budget check has not
been repeated against it.
