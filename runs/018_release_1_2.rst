.. ============================================================================
.. 018_release_1_2.rst : release 1.2 run from a clean checkout
.. ============================================================================

==========================================
Run 018: release 1.2 from a clean checkout
==========================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit b698331 with an
empty build folder, every layout stage at the committed 8 threads. It took
65 min 42 s, and every one of its 18 steps passed. b698331 is release 1.2.

==============  ==========  ======================================================
Step            Time        Result
==============  ==========  ======================================================
slice_layout    941 s       slice to GDS, ECO included
signoff_slice   562 s       SIGNOFF PASS, 27 checks (beside the top's layout)
top_layout      1601 s      top to GDS, ECO stage, chip GDS with four slices
handoff         294 s       views written, four SDCs read back at SS and FF
handoff_sdc     35 s        read-back failed on each of the four broken inputs
signoff_top     1071 s      SIGNOFF PASS, 28 checks
project checks  494 s       all 11 pass (beside the top's sign-off)
ir_sum          0 s         pass, 2.517 % VDD and 2.166 % VSS
==============  ==========  ======================================================

.. code-block:: text

   SIGNOFF PASS rfa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uyuni_rfa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 18 passed, 0 failed

The top's routed database met every target of the ECO stage (setup at
least 20 ps, hold and slew clean), so the ECO changed nothing and the
fallback of routed_final.tcl was not used. signoff/pending is empty.
``signoff run --release`` on both levels in the same clone after the run
gave the lines below, the record check included, against the figures that
the run had written to runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS rfa_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uyuni_rfa: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

1. Against release 1.1
======================

Timing is from the sign-off unless the row names a project check. Port
slews were read in an sta session on each level's final netlist and SPEF
with the func SDC at SS (get_property slew_max on every port, the worst of
each group). That read has no derate, and the sign-off's electrical check,
which passed at both levels with no port over 320 ps, reads about 8 %
higher.

==================================  ====================  ====================
Figure                              Run 015 (1.1)         Run 018 (1.2)
==================================  ====================  ====================
top setup, func SS                  +40.2 ps              +21.7 ps
top setup, func FF                  +213.8 ps             +189.9 ps
top hold, func SS                   +23.3 ps              +10.6 ps
top hold, func FF                   +7.1 ps               +2.9 ps
slice setup, func SS                +42.0 ps              +45.5 ps
slice hold, func SS and FF          +27.3 / +8.3 ps       +34.6 / +15.5 ps
flat setup and hold, func SS        +40.2 / +24.7 ps      +21.1 / +11.3 ps
flat setup and hold, func FF        +209.1 / +7.1 ps      +185.6 / +2.9 ps
skew across both levels, SS / FF    39.4 / 36.5 ps        44.6 / 38.4 ps
skew of the top registers, SS / FF  37.4 / 27.9 ps        42.2 / 32.9 ps
skew in a slice, SS / FF            29.4 / 26.3 ps        28.4 / 26.0 ps
clock slew at TT, slice / top       40.6 / 26.5 ps        40.5 / 53.7 ps
data slew at SS, slice / top        280.7 / 314.1 ps      272.6 / 317.3 ps
static IR drop VDD, slice / top     0.63 / 1.87 %         0.65 / 1.87 %
summed IR drop, VDD / VSS           2.49 / 2.14 %         2.52 / 2.17 %
power at the workload, block        221.4 mW              221.7 mW
synthesized cells, slice / top      11,353 / 15,040       11,353 / 15,040
placed cells at the top             20,082                19,674
utilization of the top core         75.3 %                75.3 %
==================================  ====================  ====================

The worst port slew of each group at SS follows, in ps, from the sta read
described above.

================  ======================  ======================
Top port group    Run 015                 Run 018
================  ======================  ======================
pu_req_*          37.2 pu_req_ready       28.1 pu_req_ready
pu_row_*          34.2 pu_row_data[77]    43.3 pu_row_last
core_clk          46.8 core_clk           51.4 core_clk
core_rst_n        15.2 core_rst_n         15.5 core_rst_n
axi_ar*           27.0 axi_araddr[9]      32.8 axi_araddr[23]
axi_r*            24.9 axi_rready         24.3 axi_rready
fabric_clk        30.0 fabric_clk         32.8 fabric_clk
fabric_rst_n      72.2 fabric_rst_n       40.2 fabric_rst_n
cb_in_*           127.0 cb_in_data[113]   132.8 cb_in_data[120]
cb_out_*          364.3 cb_out_data[41]   276.0 cb_out_data[128]
scan_en           78.1 scan_en            16.5 scan_en
test_mode         93.6 test_mode          15.0 test_mode
scan_in           111.2 scan_in[4]        26.9 scan_in[0]
scan_out          350.6 scan_out[2]       47.7 scan_out[1]
================  ======================  ======================

================  ===================  ===================
Slice port group  Run 015              Run 018
================  ===================  ===================
req_*             72.3 req_ready       73.6 req_ready
row_*             149.7 row_data[20]   144.8 row_data[114]
miss_*            68.3 miss_line[12]   67.4 miss_line[12]
fill_*            16.1 fill_data[61]   16.2 fill_data[62]
core_clk          37.5 core_clk        36.0 core_clk
core_rst_n        14.9 core_rst_n      15.0 core_rst_n
scan_en           16.4 scan_en         16.4 scan_en
test_mode         13.4 test_mode       13.4 test_mode
scan_in           15.1 scan_in[1]      15.2 scan_in[1]
scan_out          30.1 scan_out[1]     30.3 scan_out[1]
================  ===================  ===================

The slice port budgets of ``make check-budgets``, at SS on the top's final
extraction (estimates on the slice abstract), worst input and output margin
of each position:

==========  ======================  ======================
Position    Run 015                 Run 018
==========  ======================  ======================
u_slice_nw  +26.5 / +106.1 ps       +42.4 / +72.2 ps
u_slice_ne  +22.7 / +3.1 ps         +115.0 / +73.0 ps
u_slice_sw  +27.2 / +96.9 ps        +44.4 / +82.6 ps
u_slice_se  +21.3 / +24.6 ps        +119.3 / +81.4 ps
==========  ======================  ======================

The smallest margin was 3.1 ps on scan_out[0] of u_slice_ne in run 015, on
the way to the scan pins at the south-west corner. With those pins on the
west edge it is 42.4 ps on fill_data[36] of u_slice_nw, and no scan pin is the worst output of any
position.

2. Hand-off
===========

Each of the four hand-off SDCs was read back in sta with only the handed-off
netlist, Liberty and SPEF, at SS and at FF, and passed. In shift mode the
read-back counts 1056 endpoints apart, 792 behind the south station's clock
gate and 264 behind the north one's, because stock OpenSTA passes no clock
edge through a gate whose test enable is held at 1.

.. code-block:: text

   readback: uyuni_rfa.func.sdc at slow, worst setup slack 21.9 ps, hold 10.6 ps
   readback: uyuni_rfa.func.sdc at fast, worst setup slack 189.9 ps, hold 2.9 ps
   readback: uyuni_rfa.shift.sdc at slow, 792 endpoints untimed behind u_coef_station_south/u_clock_gate/u_icg, which the mode holds open
   readback: uyuni_rfa.shift.sdc at slow, 264 endpoints untimed behind u_coef_station_north/u_clock_gate/u_icg, which the mode holds open
   readback: uyuni_rfa.shift.sdc at slow, worst setup slack 203.5 ps, hold 27.3 ps
   readback: uyuni_rfa.shift.sdc at fast, 792 endpoints untimed behind u_coef_station_south/u_clock_gate/u_icg, which the mode holds open
   readback: uyuni_rfa.shift.sdc at fast, 264 endpoints untimed behind u_coef_station_north/u_clock_gate/u_icg, which the mode holds open
   readback: uyuni_rfa.shift.sdc at fast, worst setup slack 527.5 ps, hold 2.9 ps
   readback: rfa_slice.func.sdc at slow, worst setup slack 45.4 ps, hold 34.6 ps
   readback: rfa_slice.func.sdc at fast, worst setup slack 129.2 ps, hold 15.5 ps
   readback: rfa_slice.shift.sdc at slow, worst setup slack 3238.2 ps, hold 34.6 ps
   readback: rfa_slice.shift.sdc at fast, worst setup slack 3346.8 ps, hold 15.5 ps

The two top Liberty views bracket the tree of the final database. The
table gives the figures as write_timing_model wrote them and as
tree_paths.tcl rewrote them from the sinks, in ps, rise then fall.

=======  ==========  ===============  ===============  ===============  ===============
Corner   Clock       min written      min in view      max written      max in view
=======  ==========  ===============  ===============  ===============  ===============
SS       core_clk    267.3 / 148.8    267.3 / 293.8    321.3 / 353.2    321.3 / 353.2
SS       fabric_clk  91.5 / 101.6     91.5 / 101.6     121.5 / 129.9    121.5 / 129.9
FF       core_clk    169.5 / 176.6    169.5 / 176.6    98.5 / 103.9     211.8 / 223.5
FF       fabric_clk  56.2 / 57.9      56.2 / 57.9      79.0 / 80.9      79.0 / 80.9
=======  ==========  ===============  ===============  ===============  ===============

3. Repeatability
================

The slice databases of runs 016, 017 and 018, from 1_synth.odb to
6_final.odb and the final netlist, are byte-identical, and the slice SPEFs
differ in their date line only. The top's clock stage, run twice more from
run 018's 5_scan.odb with its committed script and 8 threads, wrote a
6_cts.odb byte-identical to the run's own, as it had from run 017's input.
The top of run 017 differs from that of run 018 from the placement on,
because b698331 changed the placement stage.

4. Not checked
==============

The hand-off SDCs were read in OpenSTA only, so no other timer has read
them. The shift-mode endpoints behind the station clock gates are timed by
the sign-off and not by the read-back. The thin margins of section 1 (hold
at FF, data slew and clock slew at the top) passed the sign-off and the
project's checks and were not widened.
