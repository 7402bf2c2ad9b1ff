Runs
====

Each row is a run of the partitions' back end that decided something. Setup
is the worst slack at the slow corner and hold the worst at the fast corner,
both in ps after extraction where the run got that far (sign-off's figure
first, then the router's), else by the flow's estimate at the stage reached.
TNS is the setup total. Overflow is the global route's, in tracks, and DRC
the detailed router's violation count. Area is the router's design area
(cells, taps and macros) with its utilization of the core. Trials ran as
variants in the build folder and changed no committed setting.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Commit
     - Stage reached
     - Setup
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`hn_bank_clock_tree`
     - hn_bank
     - 883a1c6
     - clock tree and repair
     - +2.7
     - 0
     - +9.8
     - n/a
     - n/a
     - 4,297 (48%)
   * - :doc:`hn_bank_first_signoff`
     - hn_bank
     - 883a1c6
     - GDS, whole sign-off (FAIL)
     - +24.8 / +23.6
     - 0
     - +1.4 / +3.8
     - 0
     - 0
     - 4,530 (51%)
   * - :doc:`hn_bank_first_signoff` (macro grid trial)
     - hn_bank
     - 60fea30
     - GDS, drop only
     - +17.1
     - 0
     - -0.7
     - 0
     - 0
     - 4,537 (51%)
   * - :doc:`hn_bank_replay_signoff`
     - hn_bank
     - bee8228
     - GDS, whole sign-off (OPEN)
     - +17.2 / +19.0
     - 0
     - +7.7 / +7.5
     - 0
     - 0
     - 4,582 (51%)
   * - :doc:`hn_bank_replay_signoff` (wider macro grid trial)
     - hn_bank
     - 4cd7818
     - GDS, drc and drop only
     - +20.8
     - 0
     - +7.4
     - 0
     - 0
     - 4,580 (51%)
   * - :doc:`hn_bank_macro_straps`
     - hn_bank
     - fbc4275
     - GDS, whole sign-off (FAIL on two stale rows)
     - +20.4 / +20.8
     - 0
     - +7.6 / +7.3
     - 0
     - 0
     - 4,580 (51%)
   * - :doc:`hn_partition_sizing`
     - hn_bank
     - 7ad44f6
     - GDS
     - +22.9
     - 0
     - +10.0
     - 0
     - 0
     - 4,593 (46%)
   * - :doc:`hn_bank_signoff_pass`
     - hn_bank
     - 7ad44f6
     - GDS, whole sign-off (PASS)
     - +19.8 / +22.9
     - 0
     - +9.7 / +10.0
     - 0
     - 0
     - 4,593 (46%)
   * - :doc:`hn_filter_global_route`
     - hn_filter
     - 883a1c6
     - global route (fails)
     - +3.9
     - 0
     - +10.0
     - 749
     - n/a
     - 27,428 (53%)
   * - :doc:`hn_filter_global_route` (edge gap trial)
     - hn_filter
     - 883a1c6
     - GDS, layout sign-off
     - +31.4
     - 0
     - -3.4 / -1.7
     - 52
     - 0
     - 28,221 (55%)
   * - :doc:`hn_filter_global_route`
     - hn_filter
     - 043139c
     - global route (fails)
     - +8.4
     - 0
     - +10.0
     - 832
     - n/a
     - n/a
   * - :doc:`hn_filter_global_route` (edge gap trial)
     - hn_filter
     - 043139c
     - GDS, whole sign-off (FAIL)
     - +13.0 / +7.3
     - 0
     - +8.6 / +9.6
     - 44
     - 0
     - 29,123 (55%)
   * - :doc:`hn_filter_first_signoff`
     - hn_filter
     - fbc4275
     - GDS, whole sign-off (OPEN)
     - +8.1 / +3.1
     - 0
     - +9.1 / +9.3
     - 40
     - 0
     - 29,143 (55%)
   * - :doc:`hn_partition_sizing`
     - hn_filter
     - 7ad44f6
     - GDS
     - +4.8
     - 0
     - +11.1
     - 25
     - 0
     - 29,010 (54%)
   * - :doc:`hn_filter_resized_signoff`
     - hn_filter
     - 7ad44f6
     - GDS, whole sign-off (OPEN)
     - +13.6 / +4.8
     - 0
     - +10.8 / +11.1
     - 25
     - 0
     - 29,010 (54%)
   * - :doc:`hn_slice_global_route`
     - hn_slice
     - a1be78a
     - placement, global route
     - +100.0
     - 0
     - -8.7
     - 3,135
     - n/a
     - 94,748 (76%)
   * - :doc:`hn_slice_global_route`
     - hn_slice
     - 82d804f
     - clock tree and repair, global route
     - +34.0
     - 0
     - +10.0
     - 20
     - n/a
     - 97,194 (77%)
   * - :doc:`hn_slice_partition_clock`
     - hn_slice
     - fbc4275
     - GDS, own checks (clock levels fail)
     - +36.4
     - 0
     - +6.7
     - 233
     - 0
     - 97,403 (76%)
   * - :doc:`hn_slice_partition_clock`
     - hn_slice
     - 2ac360c
     - GDS, sign-off slack and clocks only (FAIL)
     - -40.7 / +1.9
     - -535 / 0
     - +3.8 / +5.8
     - 221
     - 0
     - 102,291 (76%)
   * - :doc:`hn_slice_partition_clock`
     - hn_slice
     - ce82b4d
     - GDS, sign-off slack and clocks only (FAIL)
     - +72.2 / -7.8
     - 0 / -7.8
     - +4.9 / -17.1
     - 221
     - 0
     - 102,276 (76%)
   * - :doc:`hn_slice_first_signoff`
     - hn_slice
     - ce82b4d
     - GDS, whole sign-off (FAIL, six checks)
     - +72.2
     - 0
     - +4.9
     - 221
     - 0
     - 102,276 (76%)
   * - :doc:`hn_slice_first_signoff` (west straps and slew margin trial)
     - hn_slice
     - ce82b4d
     - GDS, power, drop, electrical and timing only
     - +44.1 / +31.3
     - 0
     - +4.0
     - n/a
     - 0
     - n/a
   * - :doc:`hn_slice_port_budgets`
     - hn_slice
     - 2ac360c
     - GDS, sign-off's slack and clocks only
     - -40.7 / +1.9
     - n/a
     - +3.8
     - 221
     - 0
     - n/a
   * - :doc:`hn_filter_resized_signoff` (bench of 333eef5)
     - hn_filter
     - 333eef5
     - GDS, whole sign-off (PASS)
     - +13.6
     - 0
     - +10.8
     - 0
     - 0
     - 29,010 (54%)
   * - :doc:`hn_slice_timing_correlation`
     - hn_slice
     - ce82b4d
     - routed layout timed in both settings
     - +72.2 / -7.8
     - 0 / -7.8
     - +4.9 / -17.1
     - 221
     - 0
     - 102,276 (76%)
   * - :doc:`hn_slice_west_grid`
     - hn_slice
     - 5f3ac06 (trial)
     - GDS, sign-off power and drop only
     - n/a / +8.2
     - 0
     - n/a
     - 858
     - 0
     - n/a
   * - :doc:`hn_bank_macro_vias`
     - hn_bank
     - 349f1d3 (trial)
     - GDS, one-rule check of M4.W.3
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - :doc:`hn_slice_closure`
     - hn_slice
     - c3cf848
     - GDS, sign-off's ir, clocks, electrical and slack only
     - +29.5 / +13.1
     - 0
     - +6.2
     - n/a
     - 0
     - n/a
   * - :doc:`hn_slice_clock_levels`
     - hn_slice
     - 764d208 (trial)
     - GDS, sign-off's slack and clocks only
     - +54.3 / +33.9
     - 0
     - +7.7 / +8.8
     - n/a
     - 0
     - 102,071 (76%)
   * - :doc:`hn_slice_closure`
     - hn_bank
     - 764d208
     - GDS, whole sign-off (PASS)
     - +24.1 / +18.6
     - 0
     - +5.3
     - 0
     - 0
     - 4,552 (46%)
   * - :doc:`hn_slice_closure`
     - hn_filter
     - 764d208
     - GDS, whole sign-off (PASS)
     - +15.3 / +2.0
     - 0
     - +10.3
     - 29
     - 0
     - 29,033 (54%)
   * - :doc:`hn_slice_closure`
     - hn_slice
     - ef7a7af
     - GDS, whole sign-off (PASS)
     - +54.3 / +32.2
     - 0
     - +7.7 / +8.8
     - 1,459
     - 0
     - 102,071 (75%)
   * - :doc:`hn_bank_a1_eco`
     - hn_bank
     - A1 on 764d208
     - A1 patch, GDS, whole sign-off (FAIL)
     - -161.3 / -188.5
     - -24.4
     - +5.3
     - n/a
     - 0
     - 4,552 (46%)
   * - :doc:`hn_filter_a1_eco`
     - hn_filter
     - A1 on 764d208
     - A1 patch, GDS, whole sign-off (FAIL)
     - -284.8 / -304
     - -53.5
     - +10.1
     - n/a
     - 0
     - 29,033 (54%)
   * - :doc:`hn_filter_eco_ready`
     - hn_filter
     - 21fad93
     - GDS, sign-off of slack and electrical (pass)
     - +13.4 / +6.0
     - 0
     - +3.6 / +4.4
     - 23
     - 0
     - 29,028 (54%)
   * - :doc:`hn_filter_eco_ready`
     - hn_filter
     - A1 on 21fad93
     - A1 patch, GDS, sign-off of slack, electrical and frozen (pass)
     - +15.6 / +5.7
     - 0
     - +4.1
     - n/a
     - 0
     - 29,028 (54%)
   * - :doc:`hn_slice_a1`
     - hn_slice
     - A1 on ef7a7af
     - A1 GDS, whole sign-off (FAIL, partitions' minimum period)
     - pass
     - 0
     - pass
     - n/a
     - 0
     - 102,071 (75%)
   * - :doc:`release_1_0`
     - hn_bank
     - 604b8f9
     - release sign-off, A0 (PASS)
     - +24.1
     - 0
     - +5.3
     - 0
     - 0
     - 4,552 (46%)
   * - :doc:`release_1_0`
     - hn_filter
     - 604b8f9
     - release sign-off, A0 (FAIL, mutants)
     - +15.3
     - 0
     - +10.3
     - 29
     - 0
     - 29,033 (54%)
   * - :doc:`release_1_0`
     - hn_slice
     - 604b8f9
     - release sign-off, A0 (PASS)
     - +54.3
     - 0
     - +7.7
     - 1,459
     - 0
     - 102,071 (75%)
   * - :doc:`release_1_0`
     - hn_bank
     - A1 on 604b8f9
     - release sign-off, A1 (FAIL)
     - -161.3
     - -24.4
     - +5.3
     - n/a
     - 0
     - 4,552 (46%)
   * - :doc:`release_1_0`
     - hn_filter
     - A1 on 604b8f9
     - release sign-off, A1 (FAIL)
     - -284.8
     - -53.5
     - +10.1
     - n/a
     - 0
     - 29,033 (54%)
   * - :doc:`release_1_0`
     - hn_slice
     - A1 on 604b8f9
     - release sign-off, A1 (stopped in drc, no verdict)
     - +54.3
     - 0
     - +7.7
     - n/a
     - not run
     - 102,071 (75%)
   * - :doc:`hn_bank_eco_ready`
     - hn_bank
     - e672a67
     - GDS, sign-off of slack, electrical, placement and ir (PARTIAL)
     - +24.7 / +28.9
     - 0
     - +5.0
     - 1
     - 0
     - 4,572 (46%)
   * - :doc:`hn_bank_eco_ready`
     - hn_bank
     - A1 on e672a67
     - A1 patch, GDS, sign-off of slack, electrical and frozen (FAIL, a stale pending row)
     - +26.1 / +28.9
     - 0
     - +5.0
     - n/a
     - 0
     - 4,572 (46%)
   * - :doc:`eco_ready_signoff`
     - hn_filter
     - c9a9ba3
     - GDS, whole sign-off, A0 (PASS)
     - +13.4 / +6.0
     - 0
     - +3.6
     - 23
     - 0
     - 29,028 (54%)
   * - :doc:`eco_ready_signoff`
     - hn_filter
     - A1 on c9a9ba3
     - A1 GDS, whole sign-off (PASS)
     - +15.6 / +5.7
     - 0
     - +4.1
     - n/a
     - 0
     - 29,028 (54%)
   * - :doc:`eco_ready_signoff`
     - hn_slice
     - d6a7be1
     - GDS, whole sign-off, A0 (PASS)
     - +21.0 / +1.0
     - 0
     - +5.2
     - 525
     - 0
     - 102,182 (76%)
   * - :doc:`eco_ready_signoff`
     - hn_bank
     - 3633253
     - GDS, whole sign-off, A0 (PASS)
     - +24.7 / +28.9
     - 0
     - +5.0
     - 0
     - 0
     - 4,572 (46%)
   * - :doc:`eco_ready_signoff`
     - hn_slice
     - A1 on d6a7be1
     - A1 GDS, whole sign-off (PASS)
     - +20.6
     - 0
     - +5.3
     - n/a
     - 0
     - 102,182 (76%)
   * - :doc:`release_1_0_second`
     - hn_bank
     - 1e3c8fb
     - release sign-off, A0 (PASS)
     - +24.7 / +28.9
     - 0
     - +5.0
     - 0
     - 0
     - 4,572 (46%)
   * - :doc:`release_1_0_second`
     - hn_filter
     - 1e3c8fb
     - release sign-off, A0 (PASS)
     - +13.4 / +6.0
     - 0
     - +3.6
     - 23
     - 0
     - 29,028 (54%)
   * - :doc:`release_1_0_second`
     - hn_slice
     - 1e3c8fb
     - release sign-off, A0 (PASS)
     - +21.0 / +1.0
     - 0
     - +5.2
     - 525
     - 0
     - 102,182 (76%)
   * - :doc:`release_1_0_second`
     - hn_bank
     - A1 on 1e3c8fb
     - release sign-off, A1 (PASS)
     - +26.1
     - 0
     - +5.0
     - n/a
     - 0
     - 4,572 (46%)
   * - :doc:`release_1_0_second`
     - hn_filter
     - A1 on 1e3c8fb
     - release sign-off, A1 (PASS)
     - +15.6
     - 0
     - +4.1
     - n/a
     - 0
     - 29,028 (54%)
   * - :doc:`release_1_0_second`
     - hn_slice
     - A1 on 1e3c8fb
     - release sign-off, A1 (PASS)
     - +20.6
     - 0
     - +5.3
     - n/a
     - 0
     - 102,182 (76%)
   * - :doc:`snoop_state_scan_enable`
     - hn_bank
     - A0 on 41f8eab
     - whole sign-off, A0 and A1 (PASS)
     - +14.6
     - 0
     - +8.3
     - n/a
     - 0
     - n/a
   * - :doc:`snoop_state_scan_enable`
     - hn_slice
     - A0 on 41f8eab
     - whole sign-off, A0 and A1 (PASS)
     - +26.2
     - 0
     - +5.2
     - n/a
     - 0
     - n/a
   * - :doc:`routed_clock_balance`
     - hn_bank
     - A0 on 9d3f39d
     - make signoff, A0 and A1 (PASS)
     - +14.6
     - 0
     - +8.3
     - n/a
     - 0
     - n/a
   * - :doc:`routed_clock_balance`
     - hn_filter
     - A0 on 9d3f39d
     - make signoff, A0 and A1 (PASS)
     - +13.4
     - 0
     - +3.6
     - n/a
     - 0
     - n/a
   * - :doc:`routed_clock_balance`
     - hn_slice
     - A0 on 9d3f39d
     - make signoff, A0 and A1 (PASS)
     - +28.8
     - 0
     - +4.6
     - n/a
     - 0
     - n/a
   * - :doc:`top_gds_merge`
     - hn_bank
     - A0 on d6a629c
     - make signoff, A0 and A1 (PASS)
     - +14.6
     - 0
     - +8.3
     - n/a
     - 0
     - n/a
   * - :doc:`top_gds_merge`
     - hn_filter
     - A0 on d6a629c
     - make signoff, A0 and A1 (PASS)
     - +13.4
     - 0
     - +3.6
     - n/a
     - 0
     - n/a
   * - :doc:`top_gds_merge`
     - hn_slice
     - A0 on d6a629c
     - make signoff, A0 and A1 (PASS)
     - +28.8
     - 0
     - +4.6
     - n/a
     - 0
     - n/a
