.. ============================================================================
.. 011_review_items.rst : figures for review items DR-12 to DR-17
.. ============================================================================

======================================
Run 011: review items DR-12 to DR-17
======================================

The design review names a run that covers each of DR-12 to DR-17. These are
the figures those runs gave on the final layouts of runs 009 (slice) and 010
(top). No new layout was made for this record.

======  ===============================================  ========================================
Item    Run                                              Figure
======  ===============================================  ========================================
DR-12   top pin placement and global route (run 010)     global route overflow 0; channels
                                                         12.000 um (``make check-channels``)
DR-13   sign-off ir at both levels, summed               slice 0.65 %, top 1.87 %; sum 2.49 %
        (``make check-ir-sum``)                          VDD, 2.14 % VSS against 3 %
DR-14   routed timing of the SRAM paths                  slice: +228.9 ps from and +331.2 ps
                                                         into the SRAMs at SS (8_final_func
                                                         report, run 009); top: not reported
DR-15   skew script on the flat run (``make              whole design 56.4 ps SS, 53.4 ps FF;
        check-skew``)                                    top 44.0 / 31.8 ps; slice 29.4 / 26.3 ps
DR-16   slice floorplan check (``make                    tag SRAMs MY west of the data SRAMs,
        check-floorplan-slice``, in CI)                  all items pass (run 007)
DR-17   utilization script (``make                       53.2 %, aspect ratio 1.3347 (run 007)
        check-utilization-slice``, in CI)
======  ===============================================  ========================================

DR-13 rests on the typical-only SRAM power of the specification and on the
slice's own run for its load at the top, so the drops are estimates. The
flow's own drop analysis of the top was not run again for this record. For
DR-14 the top's routed reports do not yet list the SRAM paths apart, so
that half of the item is open.
