=======================
Gizycko-L2C Run Records
=======================

---------
1. Runs
---------

Every run that decided something is listed below, failed ones too. Slacks
are at the slow corner with ideal clocks and placement parasitics unless the
stage says otherwise. Hold is judged only once a clock tree exists. A dash
means that the stage did not give the figure.

=====  ==========================  ==============  =======  ===========  ========  ========  =======  ==============  =========================
Run    RTL                         Stage reached   WNS ps   TNS ns       Hold ps   Overflow  DRC      Area um2        Record
=====  ==========================  ==============  =======  ===========  ========  ========  =======  ==============  =========================
S1     REFILLS = 2                 synthesis       \-       \-           \-        \-        \-       35,228          `s1_first_synthesis.rst`_
S2     REFILLS = 1                 synthesis       \-       \-           \-        \-        \-       34,941          `s1_first_synthesis.rst`_
P1     first full RTL              detailed place  -202.8   -77.1        \-        1,637     \-       35,986          `p1_first_placement.rst`_
P2     macro inputs in flops       detailed place  -306.9   -24.2        \-        \-        \-       \-              `p2_macro_input_flops.rst`_
P3     stages T and D apart        detailed place  -16.8    -0.21        \-        608       \-       36,633          `p3_stages_apart.rst`_
T1     before P3, trial tree       clock tree      \-       \-           \-        \-        \-       \-              `t1_clock_tree_trial.rst`_
C1     P3 with two fixes           function only   \-       \-           \-        \-        \-       \-              `c1_function_groups.rst`_
C2     C1 and a word-3 scrub test  function only   \-       \-           \-        \-        \-       \-              `c1_function_groups.rst`_
C3     C2 and three mutant tests   function only   \-       \-           \-        \-        \-       \-              `c3_mutant_tests.rst`_
C4     C3, coverage in CI          function only   \-       \-           \-        \-        \-       \-              `c4_coverage.rst`_
C5     frozen RTL, new bench runs  function only   \-       \-           \-        \-        \-       \-              `c5_threshold_check.rst`_
C5b    C5, tag check held          function only   \-       \-           \-        \-        \-       \-              `c5_threshold_check.rst`_
C6     C5b, retired-line cases     function only   \-       \-           \-        \-        \-       \-              `c6_retired_lines.rst`_
C6b    C6, change 3                function only   \-       \-           \-        \-        \-       \-              `c6_retired_lines.rst`_
C7     C6b, review cases           function only   \-       \-           \-        \-        \-       \-              `c7_busy_buffer_and_install.rst`_
C7b    C7, change 4                function only   \-       \-           \-        \-        \-       \-              `c7_busy_buffer_and_install.rst`_
C8     C7b, mutant 22 proved       function only   \-       \-           \-        \-        \-       \-              `c8_mutant_proof.rst`_
C8b    C8, scrubber base case      function only   \-       \-           \-        \-        \-       \-              `c8_mutant_proof.rst`_
F1     frozen RTL, scan            clock tree      -321.4   -176.7       -29.9     \-        \-       \-              `f1_first_full_pass.rst`_
F3     F1 on the fixed outline     detailed place  -64.9    -1.37        \-        \-        \-       37,776          `f3_fixed_outline.rst`_
F3b    F3, M6 reserve 5%           global route    -357.3   -419.3       \-        0         \-       \-              `f3_fixed_outline.rst`_
F3c    F3b with GR repair          global route    -104.6   -61.2        -9.8      0         \-       \-              `f3_fixed_outline.rst`_
F3s    F3c routed, sign-off        GDS, sign-off   -316.8   -234.6       -15.0     0         2        38,764          `f3c_signoff.rst`_
G1     F3c netlists, new bench     gate level      \-       \-           \-        \-        \-       \-              `g1_gate_level.rst`_
F4     F3c with layout fixes       clock tree      -179.2   -62.1        -45.0     \-        \-       \-              `f5_datapath_and_tree.rst`_
F5     F4, datapath, gated tree    global route    -44.3    -2.4         -52.1     \-        \-       \-              `f5_datapath_and_tree.rst`_
F5b    F5, GR repair setup only    detailed route  -44.3    -2.4         \-        0         22       \-              `f5_datapath_and_tree.rst`_
E1     F3c, ECO with setup pass    ECO, routed     -540.0   \-           4.3       \-        2        \-              `e1_eco_trials.rst`_
E2     F3c, ECO without it         ECO, routed     -437.4   \-           6.9       \-        2        \-              `e1_eco_trials.rst`_
F6     F5, registers kept          clock tree      \-       \-           -43.5     \-        \-       35,777 (synth)  `f6_register_names.rst`_
I1     F6 placed, grid estimate    grid estimate   \-       \-           \-        \-        \-       \-              `i1_grid_estimate.rst`_
F7     F6, port buffers            detailed route  0.6      0.0          -20.9     0         13       \-              `f7_f8_grid_and_chains.rst`_
F8     F7, grid, grouped chains    global route    -85.3    -1.29        8.7       0         \-       \-              `f7_f8_grid_and_chains.rst`_
F8s    F8 routed, sign-off         GDS, sign-off   -299.4   -146.4       -26.5     0         2        38,379          `f7_f8_grid_and_chains.rst`_
I2     F8 grid by layer, fix       grid estimate   \-       \-           \-        \-        \-       \-              `i2_grid_layers.rst`_
I3     I2, macro M8 extended       grid estimate   \-       \-           \-        \-        \-       \-              `i3_grid_extension.rst`_
R1     F8 timed three ways         correlation     -299.4   \-           \-        \-        \-       \-              `r1_correlation.rst`_
P4a    datapath kept as module     detailed place  -374.1   -402.0       \-        \-        \-       \-              `p4_datapath_region.rst`_
P4     datapath region in spine    detailed place  -154.6   -11.35       \-        9         \-       38,059          `p4_datapath_region.rst`_
F9     F8, tree by script          detailed route  -22.2    \-           \-        0         3        \-              `f9_clock_tree.rst`_
F9s    F9 routed, sign-off         GDS, sign-off   -97.6    -11.21       -38.6     0         2        38,688          `f9_clock_tree.rst`_
F10    F9, datapath, grid, RTL     global route    1.1      \-           5.9       70        \-       \-              `f10_first_stages.rst`_
F10a   F10 tree, M7 reserve 5%     global route    \-       \-           \-        stopped   \-       \-              `f10_first_stages.rst`_
F10b   F10 tree, M6 0%, M5 15%     global route    -46.9    \-           \-        0         \-       \-              `f10_first_stages.rst`_
F10c   F10a, tree on M4 to M7      global route    \-       \-           \-        stopped   \-       \-              `f10_first_stages.rst`_
H1     banks kept, select strips   global route    -51.6    \-           4.9       0         \-       \-              `h1_bank_selects.rst`_
F11    F10, change 4, M6 0%        detailed route  -24.5    \-           9.7       0         368      \-              `f11_route_reserve.rst`_
F12    H1 routed, 5% reserves      detailed route  -64.9    \-           -50.6     0         0        \-              `f12_bank_selects.rst`_
F12s   F12 routed, sign-off        GDS, sign-off   -64.9    -15.14       -50.6     0         1        39,083          `f12_bank_selects.rst`_
F12b   F12s, pending brought up    sign-off        -64.9    -15.14       -50.6     0         1        39,083          `f12_bank_selects.rst`_
I4     F12 grid traced, halos      grid estimate   \-       \-           \-        \-        \-       \-              `i4_drop_trace.rst`_
F13    F12 tree, hold at GR        global route    -573.4   \-           -37.8     0         \-       \-              `f13_hold_at_global_route.rst`_
F14    halos matched, clean clone  detailed route  -24.2    \-           \-        0         \-       \-              `f14_grid_halos.rst`_
F15    F14 again, new machine      GDS, sign-off   -62.1    -0.28        -31.0     0         0        39,133          `f14_grid_halos.rst`_
T2     F15 placement, gate load    clock tree      -2.8     \-           7.2       \-        \-       \-              `t2_gate_copy_load.rst`_
F16    T2 tree, clean clone        detailed route  -1.7     \-           7.2       0         \-       \-              `f16_f17_tree_and_ring.rst`_
F17a   F16 placement, wdata hold   clock tree      -55.0    \-           7.2       \-        \-       \-              `f16_f17_tree_and_ring.rst`_
F17    F16 placement, ring leaves  detailed route  0.0      \-           7.2       0         1        \-              `f16_f17_tree_and_ring.rst`_
F17s   F17 routed, sign-off        GDS, sign-off   -24.0    -0.20        -27.3     0         1        39,185          `f16_f17_tree_and_ring.rst`_
T3     F17 placement, p1 margin    global route    5.2      \-           7.2       0         \-       \-              `t3_port_hold_margin.rst`_
F18    F17 again, empty build      GDS, sign-off   -24.0    -0.20        -27.3     0         1        39,185          `f18_release.rst`_
E3     F17 routed, repair stage    repair          5.6      \-           10.0      \-        \-       \-              `e3_e4_eco_stage.rst`_
E4     E3, route in own process    GDS, sign-off   -4.9     -0.02        -1.0      \-        82       39,261          `e3_e4_eco_stage.rst`_
F19    F17, repair in signoff      GDS, sign-off   -27.9    -0.77        -31.9     \-        6        39,283          `f19_repair_in_signoff.rst`_
F20    F17, reroute layer range    repair          \-       \-           \-        \-        \-       \-              `f20_f21_rerouted_below_m6.rst`_
F21    F17, rerouted below M6      GDS, sign-off   -17.3    -0.35        -5.1      \-        48       39,283          `f20_f21_rerouted_below_m6.rst`_
C9     changes 5 to 9, hazards     function only   \-       \-           \-        \-        \-       \-              `c9_f22_hazards.rst`_
C9b    C9 in CI, mutants           function only   \-       \-           \-        \-        \-       \-              `c9_f22_hazards.rst`_
C9c    survivor 97 proof           function only   \-       \-           \-        \-        \-       \-              `c9_f22_hazards.rst`_
F22    changes 5 to 9              repair, part    -212.6   -6.27        6.0       0         \-       \-              `c9_f22_hazards.rst`_
F23    F22, hold-only repair       GDS, sign-off   -34.0    -0.63        7.1       0         2        39,222          `c9_f22_hazards.rst`_
C10    changes 10 to 12            function only   \-       \-           \-        \-        \-       \-              `c10_f24_drops_and_tag_checks.rst`_
C10b   C10, survivor 110 case      function only   \-       \-           \-        \-        \-       \-              `c10_f24_drops_and_tag_checks.rst`_
E5     F23, macro clock, sizing    repair          -23.8    \-           -15.5     \-        \-       \-              `c10_f24_drops_and_tag_checks.rst`_
E6     F23, pin delays, Vt swaps   repair, slack   -8.4     -0.13        5.1       \-        \-       \-              `c10_f24_drops_and_tag_checks.rst`_
F24    changes 10 to 12, repair    GDS, sign-off   -27.1    -0.04        -3.8      0         19       39,244          `c10_f24_drops_and_tag_checks.rst`_
E7     F24, trunk-side route       trim route      \-       \-           \-        \-        1        \-              `f25_trim_stage.rst`_
E8     F24, Vt swaps               trim            9.1      \-           3.1       \-        \-       \-              `f25_trim_stage.rst`_
F25    trim stage with route       trim            -7.0     \-           3.1       \-        1        \-              `f25_trim_stage.rst`_
F26    F25, clock cells kept       GDS, sign-off   8.4      0            3.1       \-        55,061   39,244          `f25_trim_stage.rst`_
F27    F24, Vt swaps only          lvs, slack      8.4      0            3.1       \-        \-       39,244          `f25_trim_stage.rst`_
F28    F27, no new extraction      GDS, sign-off   8.4      0            3.1       0         19       39,244          `f25_trim_stage.rst`_
C11    changes 13 and 14           function only   \-       \-           \-        \-        \-       \-              `c11_f29_cancelled_writes.rst`_
F29a   change 13 without the hold  clock tree      -16.5    \-           6.1       \-        \-       \-              `c11_f29_cancelled_writes.rst`_
F29    changes 13 and 14           repair, part    -117.1   \-           -53.5     0         16       \-              `c11_f29_cancelled_writes.rst`_
C12    change 15                   function only   \-       \-           \-        \-        \-       \-              `c12_f30_replayed_writes.rst`_
F30    change 15                   trim            12.2     \-           5.9       0         4        \-              `c12_f30_replayed_writes.rst`_
F31    8a2108f, default threads    repair route    -37.4    \-           -36.5     0         4        \-              `f31_f32_cleanup_rounds.rst`_
F32    F31 route, clean-up rounds  repair route    -37.4    \-           -36.5     0         4        \-              `f31_f32_cleanup_rounds.rst`_
F33    one cut a rail stack        GDS, sign-off   5.1      0            -9.9      0         7        39,314          `f33_f34_single_cut_stacks.rst`_
C13    change 16                   function only   \-       \-           \-        \-        \-       \-              `f33_f34_single_cut_stacks.rst`_
F34    F33 flow, change 16         sign-off, part  7.6      \-           3.1       0         0        \-              `f33_f34_single_cut_stacks.rst`_
=====  ==========================  ==============  =======  ===========  ========  ========  =======  ==============  =========================

Areas include the 26,598 um2 of the 20 macros. For P1, P3 and P4, overflow
counts the edges left overflowed by a trial global route of five rip-up
rounds on the placed design, and for F3b and F3c the cells left overflowed
by the flow's global route. F1 is given after the tree on placement
parasitics, and F3b and F3c on global-route parasitics. Their hold column is
the repair's last figure against its margin of 10 ps. F3s is the sign-off of
the routed F3c, on extracted parasitics, with hold at the fast corner and DRC
counting the router's remaining violations. F4 is given after the tree's
repair, with its hold figure the repair's last at the fast corner, and F5
after the setup repair that follows global routing (its hold figure is the
one the hold pass stood at when it was stopped). F5b's timing is that of
its global route, and its DRC count the router's when it was stopped. E1 and E2
are given on the ECO stage's own extraction, with hold at the fast corner.
F6 stopped in the tree's hold repair, and its area is the synthesised one.
F7 and F8 are given after the setup repair that follows global routing, with
the tree's last hold figure; F7's DRC count is the router's when it was
stopped. F8s is the sign-off of the routed F8, given as F3s is. R1 times
F8's final database in the flow's own timer with the sign-off's extraction,
which gives the sign-off's worst setup again. F9 is given after the setup
repair that follows global routing, with the router's remaining violations,
and F9s as F3s is. F10 is given after the tree's repair, at its margins,
and its overflow is the global route's when it stopped (GRT-0116). F10a to
F10c are global-route trials on F10's tree, and F10b's slack is the flow's
after its regions pass. H1 is given after global routing, with the hold
figure of its tree's repair. F11 is given after global routing, with its
DRC count the router's when it was stopped. F12 is given by the flow's
final report on its own extraction, and F12s as F3s is. F12b is the sign-off
of F12's database again, at a later commit with the same flow inputs. F16
is given after global routing, with its tree's hold figure; its detailed
route was killed by the out-of-memory handler, and no database was written.
F17a is given after the tree's repair and was stopped there. F17 is given
after global routing, with its DRC count the router's last, and F17s, the
sign-off of F17's final database, as F3s is. T3 is given after global
routing, with its tree's hold figure. F18, ``make signoff`` of the release
commit from an empty build, is given as F17s is, whose figures it repeated
in detailed routing and in sign-off. E3 and E4 ran the repair stage on a
copy of F17's build: E3 is given after its repair (on the placement
estimates of the changed nets, before its detailed route, which did not
converge), and E4 as the sign-off read its layout, with its DRC count the
sign-off's routing faults (the router's own count was 0). F19, ``make
signoff`` of f1500a3 with the repair stage as a step, is given as F17s is,
with its DRC count the sign-off's routing faults (two opens and four
minimum-area faults on trunk nets). F20 (commit f029a20) was stopped after its
repair, whose guides it counted (no figure). F21, ``make signoff`` of 29517d7, is
given as F19 is, with its DRC count the sign-off's routing faults (47 on
M6 and one on M7, all beside trunk nets). F22, ``make signoff`` of 5fac80c, is given
as the sign-off's slack group read it before the run was stopped (setup at
SS and its total), with the repair stage's own hold figure at FF; its DRC
group had not finished. F23, ``make signoff`` of ec6fae7 from a copy of
F22's build (every stage before the repair stage kept by its stamps), is
given as F21 is. E5 is given by the repair stage's own figures on its
extraction after routing, setup at SS and hold at FF. E6 is given as the
sign-off's slack group read it (``--only slack,electrical``). F24 is given
as F21 is. E7 is given by its router's last round (one fault left); E8 and F25
by the trim stage's own figures on their extraction, setup at SS and hold
at FF (F25's hold step had slowed clock buffers). F26 and F28 are given
as F21 is; F26's DRC column counts the routing group's faults, almost all
of them minimum-area and corner-spacing faults that the extraction's
reordering of the wiring, written into the database, brought with it
(record). F27 is given as its sign-off's slack group read it before the
run was stopped. F29a, ``make signoff`` of 3eefdc1, was stopped after its
tree, whose repair's figures it is given by, when change 13 gained the
queue hold. F29 is given by the repair stage's own figures before its
repair (the routed design on its extraction, setup at SS and hold at FF),
with the global route's overflow and the detailed router's markers; its
repair stage had not finished.
F30 is given by the trim stage's own figures on its extraction, setup at
SS and hold at FF, with the global route's overflow and the detailed
router's markers before the repair; its sign-off had not run.
F31, ``make signoff`` of 8a2108f at the default thread counts, and F32,
the flow of 9b12a5a on a copy of F31's build, are given as F29 is, by the
repair stage's own figures before its repair; F31 was stopped in its
repair route and F32 had not finished it.
F33 is given by its sign-off, with the markers of its routing group (6
on M6 and 1 on M7; the DRC group found 3 more, of V1.S.2). F34 is given as F30
is, by the trim stage's own figures on its extraction; its sign-off had
not finished (its slack group passes).

.. _s1_first_synthesis.rst: s1_first_synthesis.rst
.. _c11_f29_cancelled_writes.rst: c11_f29_cancelled_writes.rst
.. _c12_f30_replayed_writes.rst: c12_f30_replayed_writes.rst
.. _f31_f32_cleanup_rounds.rst: f31_f32_cleanup_rounds.rst
.. _f33_f34_single_cut_stacks.rst: f33_f34_single_cut_stacks.rst
.. _f19_repair_in_signoff.rst: f19_repair_in_signoff.rst
.. _f20_f21_rerouted_below_m6.rst: f20_f21_rerouted_below_m6.rst
.. _c9_f22_hazards.rst: c9_f22_hazards.rst
.. _p1_first_placement.rst: p1_first_placement.rst
.. _p2_macro_input_flops.rst: p2_macro_input_flops.rst
.. _p3_stages_apart.rst: p3_stages_apart.rst
.. _c1_function_groups.rst: c1_function_groups.rst
.. _c3_mutant_tests.rst: c3_mutant_tests.rst
.. _t1_clock_tree_trial.rst: t1_clock_tree_trial.rst
.. _f1_first_full_pass.rst: f1_first_full_pass.rst
.. _c4_coverage.rst: c4_coverage.rst
.. _c5_threshold_check.rst: c5_threshold_check.rst
.. _c6_retired_lines.rst: c6_retired_lines.rst
.. _c7_busy_buffer_and_install.rst: c7_busy_buffer_and_install.rst
.. _c8_mutant_proof.rst: c8_mutant_proof.rst
.. _f3_fixed_outline.rst: f3_fixed_outline.rst
.. _f3c_signoff.rst: f3c_signoff.rst
.. _g1_gate_level.rst: g1_gate_level.rst
.. _e1_eco_trials.rst: e1_eco_trials.rst
.. _f5_datapath_and_tree.rst: f5_datapath_and_tree.rst
.. _f6_register_names.rst: f6_register_names.rst
.. _i1_grid_estimate.rst: i1_grid_estimate.rst
.. _i2_grid_layers.rst: i2_grid_layers.rst
.. _i3_grid_extension.rst: i3_grid_extension.rst
.. _r1_correlation.rst: r1_correlation.rst
.. _f9_clock_tree.rst: f9_clock_tree.rst
.. _f10_first_stages.rst: f10_first_stages.rst
.. _f7_f8_grid_and_chains.rst: f7_f8_grid_and_chains.rst
.. _p4_datapath_region.rst: p4_datapath_region.rst
.. _h1_bank_selects.rst: h1_bank_selects.rst
.. _f11_route_reserve.rst: f11_route_reserve.rst
.. _f12_bank_selects.rst: f12_bank_selects.rst
.. _f13_hold_at_global_route.rst: f13_hold_at_global_route.rst
.. _i4_drop_trace.rst: i4_drop_trace.rst
.. _f14_grid_halos.rst: f14_grid_halos.rst
.. _t2_gate_copy_load.rst: t2_gate_copy_load.rst
.. _f16_f17_tree_and_ring.rst: f16_f17_tree_and_ring.rst
.. _t3_port_hold_margin.rst: t3_port_hold_margin.rst
.. _f18_release.rst: f18_release.rst
.. _e3_e4_eco_stage.rst: e3_e4_eco_stage.rst
.. _c10_f24_drops_and_tag_checks.rst: c10_f24_drops_and_tag_checks.rst
.. _f25_trim_stage.rst: f25_trim_stage.rst
