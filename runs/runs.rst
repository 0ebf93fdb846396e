..
   =====================================================================
   runs.rst : table of implementation runs
   =====================================================================

=================
Magelang-BBF runs
=================

Each run below is a pass of the flow that decided something. Slack is at
the slow corner with the 0.26 ns setup uncertainty, 5% derates and scan
flip-flops, with ideal clocks at placement and propagated clocks from the
tree on. Hold at placement is with ideal clocks and is not repaired,
since the SRAM inputs carry the macro's full hold requirement until the
early SRAM clock of the tree exists. Global routing of the r11 floorplan
did not converge (record r11), and DRC counts are not available (n/a)
before r13.

From r13 on, rows are also given for routing. Global-route and final
rows are the flow's own timing sessions (global-route parasitics, or the
extraction of the hand-off stage, in r13 the same extraction in a
session of its own), and the DRC column counts the
router's violations. The sign-off row is the sign-off run's own figures:
worst setup and hold over both modes and all corners, the TNS of the
failing setup item, and its DRC count. Sign-off times the standard cells with the
flow platform's copy of the Liberty, an older revision than the kit's
copy that the flow reads, which is why the final and sign-off rows of
r15 to r17 differ (record r17, section 4).

The table lists the runs in order.

====  =========  =========  =========  ========  ===========  ========  ====  ============  ==============================================
Run   Commit     Stage      WNS (ns)   TNS (ns)  Hold (ns)    Overflow  DRC   Area (um2)    Record
====  =========  =========  =========  ========  ===========  ========  ====  ============  ==============================================
r01   8b3c628    synthesis  n/a        n/a       n/a          n/a       n/a   n/a           r01_first_synthesis.rst
r02   8b3c628    placement  -0.621     -9.49     -0.502       n/a       n/a   not kept      r02_first_placement.rst
r03   55728ec    placement  -6.713     -1128.1   not kept     n/a       n/a   not kept      r03_band_floorplan.rst
r04   01eeaef    placement  -4.281     -379.8    -0.470       n/a       n/a   not kept      r04_gain_and_detect.rst
r05   cb372a6    placement  -0.658     -10.59    -0.497       n/a       n/a   2,063,888     r05_fiducial_read_enable.rst
r06   e9c0775    placement  -1.007     -7.96     -0.503       n/a       n/a   not kept      r06_bucket_compare.rst
r07   493e249    placement  -1.464     -13.86    -0.512       n/a       n/a   2,114,682     r07_products_and_fiducial.rst
r08   86af92f    placement  -0.989     -13.11    -0.482       n/a       n/a   2,114,593     r08_spread_arithmetic.rst
r09   30641a9    cts        -1.122     -19.67    +0.033       n/a       n/a   2,149,669     r09_clock_tree.rst
r10   58b6a43    placement  -1.287     -12.35    -0.499       n/a       n/a   2,119,331     r10_read_select.rst
r10   58b6a43    cts        -1.274     -21.05    +0.031       n/a       n/a   2,156,368     r10_read_select.rst
r11   72071d0    placement  -0.360     -2.43     -0.499       n/a       n/a   2,177,221     r11_repair_slew.rst
r11   72071d0    cts        -0.492     -3.25     +0.030       n/a       n/a   2,215,358     r11_repair_slew.rst
r12   98339ce    placement  -0.147     -0.29     -0.505       n/a       n/a   2,157,468     r12_lane_coefficients.rst
r12   98339ce    cts        -0.147     -0.51     +0.029       n/a       n/a   2,196,223     r12_lane_coefficients.rst
r13   816853f    groute     -0.775     -13.18    +0.031       0         n/a   2,228,139     r13_first_route.rst
r13   816853f    droute     -0.575     -6.26     +0.000       0         0     2,228,487     r13_first_route.rst
r14   75a1fbe    groute     -0.457     -3.03     +0.032       0         n/a   2,234,554     r14_product_skew.rst
r14   75a1fbe    final      -0.438     -2.96     +0.001       0         0     2,234,881     r14_product_skew.rst
r14   75a1fbe    sign-off   -0.329     -1.735    -0.224       0         0     2,234,881     r14_product_skew.rst
r15   c0bf95c    final      -0.092     -0.21     +0.031       0         0     2,235,400     r15_timing_eco.rst
r15   c0bf95c    sign-off   +0.019     0         +0.040       0         0     2,235,400     r15_timing_eco.rst
r16   eebec31    final      -0.092     -0.21     +0.031       0         0     2,235,400     r16_base_rebuild.rst
r16   eebec31    sign-off   +0.019     0         +0.040       0         0     2,235,400     r16_base_rebuild.rst
r17   ed14301    final      -0.092     -0.21     +0.031       0         0     2,236,287     r17_functional_eco.rst
r17   ed14301    sign-off   +0.019     0         +0.040       0         0     2,236,287     r17_functional_eco.rst
r18   887bd6b    final      -0.092     -0.21     +0.031       0         0     2,235,400     r18_clean_rebuild.rst
r19   bd68953    final      -0.092     -0.21     +0.031       0         0     2,235,400     r19_release.rst
r19   bd68953    sign-off   +0.019     0         +0.040       0         0     2,235,400     r19_release.rst
r19   bd68953    final      -0.092     -0.21     +0.031       0         0     2,236,287     r19_release.rst
r19   bd68953    sign-off   +0.019     0         +0.040       0         0     2,236,287     r19_release.rst
r20   7115f38    sign-off   +0.019     0         +0.040       0         0     2,235,400     r20_release.rst
r20   7115f38    sign-off   +0.019     0         +0.040       0         0     2,236,287     r20_release.rst
r21   7115f38    final      -0.092     -0.21     +0.031       0         0     2,235,400     r21_margin_measure.rst
r22   afc2ecd    placement  -0.687     -4.03     not kept     n/a       n/a   not kept      r22_synthesis_target.rst
r22   afc2ecd    cts        -0.441     -1.54     not kept     n/a       n/a   2,210,749     r22_synthesis_target.rst
r23   37decc8    placement  +0.464     0         -0.499       n/a       n/a   2,199,286     r23_product_rows.rst
r23   37decc8    cts        +0.210     0         +0.028       n/a       n/a   2,252,872     r23_product_rows.rst
r24   bb7cf79    placement  +0.464     0         -0.499       n/a       n/a   2,199,286     r24_release12_base.rst
r24   bb7cf79    cts        +0.210     0         +0.029       n/a       n/a   2,241,237     r24_release12_base.rst
r24   bb7cf79    groute     -0.214     -0.44     +0.032       0         n/a   2,265,662     r24_release12_base.rst
r24   bb7cf79    final      +0.158     0         +0.035       0         0     2,266,056     r24_release12_base.rst
r24   bb7cf79    sign-off   +0.315     0         +0.050       0         0     2,266,056     r24_release12_base.rst
r24   bb7cf79    sign-off   +0.315     0         +0.050       0         0     2,266,998     r24_release12_base.rst
r25   0f015d0    placement  -0.035     -0.04     -0.503       n/a       n/a   2,138,201     r25_booth_reduction.rst
r25   0f015d0    cts        -0.133     -0.13     +0.030       n/a       n/a   2,178,660     r25_booth_reduction.rst
r25   0f015d0    groute     -0.662     -1.80     +0.032       0         n/a   2,206,037     r25_booth_reduction.rst
r25   0f015d0    final      -0.020     -0.03     +0.022       0         0     2,206,607     r25_booth_reduction.rst
r26   dcc8543    sign-off   +0.315     0         +0.050       0         0     2,266,056     r26_release.rst
r26   dcc8543    sign-off   +0.315     0         +0.050       0         0     2,266,998     r26_release.rst
r27   b864b7f    placement  -0.246     -0.25     -0.512       n/a       n/a   2,070,841     r27_area_recovery.rst
r28   a6d88cf    placement  +0.309     0         -0.499       n/a       n/a   2,072,142     r28_event_registers.rst
r28   a6d88cf    cts        +0.268     0         +0.039       n/a       n/a   2,110,963     r28_event_registers.rst
r29   deaaf1d    placement  +0.793     0         -0.474       n/a       n/a   2,060,094     r29_fan_in_bands.rst
r29   deaaf1d    cts        +0.701     0         +0.034       n/a       n/a   2,100,381     r29_fan_in_bands.rst
r29   deaaf1d    groute     +0.675     0         +0.050       0         n/a   2,113,263     r29_fan_in_bands.rst
r30   a7ac550    placement  +0.775     0         -0.493       n/a       n/a   2,058,302     r30_release13_base.rst
r30   a7ac550    cts        +0.232     0         +0.025       n/a       n/a   2,099,447     r30_release13_base.rst
r30   a7ac550    groute     +0.261     0         +0.035       0         n/a   2,112,117     r30_release13_base.rst
r30   a7ac550    final      +0.480     0         +0.045       0         0     2,112,701     r30_release13_base.rst
r30   a7ac550    sign-off   +0.606     0         +0.060       0         0     2,112,701     r30_release13_base.rst
r32   336144b    placement  +0.887     0         -0.502       n/a       n/a   2,061,069     r32_mends_layout.rst
r32   336144b    cts        +1.010     0         +0.029       n/a       n/a   2,101,617     r32_mends_layout.rst
r32   336144b    groute     +0.679     0         +0.040       0         n/a   2,114,577     r32_mends_layout.rst
r32   336144b    final      +1.004     0         +0.046       0         0     2,115,136     r32_mends_layout.rst
r32   4cb5b82    sign-off   +1.142     0         +0.059       0         0     2,115,136     r32_mends_layout.rst
r32   4cb5b82    sign-off   +1.142     0         +0.065       0         0     2,115,925     r32_mends_layout.rst
r33   af85e7a    placement  +0.765     0         -0.496       n/a       n/a   2,061,114     r33_handshake_layout.rst
r33   af85e7a    cts        +0.920     0         +0.026       n/a       n/a   2,100,588     r33_handshake_layout.rst
r33   af85e7a    groute     +0.736     0         +0.048       0         n/a   2,113,987     r33_handshake_layout.rst
r33   af85e7a    final      +0.898     0         +0.014       0         0     2,114,365     r33_handshake_layout.rst
r33   99ef2ee    sign-off   +1.013     0         +0.038       0         0     2,114,365     r33_handshake_layout.rst
r33   99ef2ee    sign-off   +1.013     0         +0.038       0         0     2,115,089     r33_handshake_layout.rst
r34   efe5f0e    placement  +0.765     0         -0.496       n/a       n/a   2,061,114     r34_sram_diodes.rst
r34   efe5f0e    cts        +0.920     0         +0.026       n/a       n/a   2,100,588     r34_sram_diodes.rst
r34   1560ec4    groute     +0.722     0         +0.025       0         n/a   2,121,971     r34_sram_diodes.rst
r34   1560ec4    final      +0.739     0         +0.023       0         0     2,122,301     r34_sram_diodes.rst
r34   cb80799    sign-off   +0.849     0         +0.047       0         0     2,122,301     r34_sram_diodes.rst
r34   cb80799    sign-off   +0.849     0         +0.047       0         0     2,123,063     r34_sram_diodes.rst
====  =========  =========  =========  ========  ===========  ========  ====  ============  ==============================================

Area is the placed design area that OpenROAD reports (cells and macros).
The r17 rows are the ECO revision. Its final row is the extracted timing
of its hand-off stage, the flow's figure for the ECO database. The r18
row is the base of a clean rebuild, whose layouts equal those of r16 and
r17.
The r19 rows are release 1.0, from a clean checkout: the first two are
the base revision, the last two the ECO revision, each signed off with
the release bars.
The r20 rows are release 1.1, from a clean checkout, base then ECO
revision, with the same layouts as r19 and new Liberty views.
The r21 row is release 1.1's base database timed on sign-off's
extraction with the kit's cell Liberty. The r22 rows are the first of
two trial runs, and the r24 sign-off rows are the base and then the ECO
revision. The r26 rows are release 1.2, from a clean checkout, base then
ECO revision, signed off with the release bars, with the layouts of
r24. Runs r27 to r29 are trials of release 1.3 that stopped before
routing. The r30 final row is the flow's extracted timing on revision
0.1.4, and its sign-off row failed the electrical check (record r30). Run r31
was stopped in detailed routing and left no record. The r32 rows are the
base revision laid out again with the mends, its stages on revision
0.1.4 and its sign-off rows the base and then the ECO revision. The r33
rows are the base revision laid out again with the register handshake
mends, in the same way. The r34 rows are the base revision laid out
again with diodes beside the SRAMs' pins, in the same way; its placement
and tree stages ran at efe5f0e, with r33's figures, and its final row
stood for both commits named in the record.
r02 ran at 8 taps, every later run at 6. Runs r02 to r04 were made before
the flow was committed, at the RTL of the commit named, and their full
reports were not kept. Their figures are the report lines quoted in
their records.
