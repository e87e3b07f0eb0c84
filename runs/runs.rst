Runs
====

Every run that decided something, in order. Slack is the slow-corner setup
worst negative slack (WNS) and total negative slack (TNS) at the stage
reached, hold is the fast-corner worst hold slack, both in ps. Overflow and
DRC counts stay empty until routing is reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - rings
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 01
     - b0031be
     - 2 and 3
     - synthesis
     -
     -
     -
     -
     -
     - 3,838 and 4,133
     - r01_first_synthesis.rst
   * - 02
     - b0031be
     - 2
     - placement
     - -979
     - -1,574,144
     - -6
     -
     -
     - 15,119 with macros
     - r02_placement.rst
   * - 03
     - 5a29eb4
     - 2
     - placement
     - -767
     - -441,259
     - -3
     -
     -
     -
     - r02_placement.rst
   * - 04
     - 71e72b4
     - 3
     - placement
     - -556
     - -733,272
     - -5
     -
     -
     - 17,660 with macros
     - r02_placement.rst
   * - 05
     - 1943fef
     - 3
     - placement
     - -117
     - -127,886
     - -13
     -
     -
     -
     - r03_retiming.rst
   * - 06
     - 2381473
     - 3
     - placement
     - -114
     - -2,288
     - -6
     -
     -
     -
     - r03_retiming.rst
   * - 07
     - 6d573e0
     - 3
     - power grid (failed)
     -
     -
     -
     -
     -
     -
     - r03_retiming.rst
   * - 08
     - ec3e725
     - 3
     - placement
     - -30
     - -371
     - -11
     -
     -
     - 17,622 with macros
     - r03_retiming.rst
   * - 09
     - d66d8af
     - 3
     - GDS, whole sign-off
     - -699
     - -259,186
     - -89
     - 0
     - 0 (router), 140 (deck)
     - 18,521 with macros
     - r04_first_full_pass.rst
   * - 10
     - 6d573e0
     - 3
     - global route
     - -130
     -
     -
     -
     -
     -
     - r04_first_full_pass.rst
   * - 11
     - 993c078
     - 3
     - placement (landing checks)
     - +1.8
     - 0
     - -6
     -
     -
     -
     - r03_retiming.rst
   * - 12
     - 8a5b735
     - 3
     - placement (stopped)
     - +1.8
     - 0
     - -6
     -
     -
     -
     - r05_frozen_rtl_pass.rst
   * - 13
     - 049d5bf
     - 3 (run 09's route)
     - ECO stage to its detailed routing (stopped)
     - -161.5
     -
     - +10.0
     -
     -
     -
     - r05_frozen_rtl_pass.rst
   * - 14
     - 14faec2, ECO of 049d5bf
     - 3
     - detailed route (stopped in iteration 13)
     - -185.1 at global route
     - -17,796
     - -7.2
     - 0
     - 1,407 (router, iteration 12)
     - 18,052 at the tree
     - r05_frozen_rtl_pass.rst
   * - 15
     - 0e1c011
     - 3
     - global route
     - -139.4
     - -1,280
     - -2.7
     - 0
     -
     -
     - r05_frozen_rtl_pass.rst
   * - 16
     - 685f982
     - 3
     - detailed route (stopped in iteration 9)
     - -259.7 at global route, before repair
     - -11,140
     - -16.1
     - 0
     - 1,039 (router, iteration 8)
     -
     - r06_first_signoff_frozen_rtl.rst
   * - 17
     - ca2d281, run 16's databases to global route
     - 3
     - GDS and the whole sign-off, no ECO stage
     - -223.8
     - -28,424
     - -23.0
     - 0
     - router 0; signoff drc 0 judged
     - 18,094 with macros (58%)
     - r06_first_signoff_frozen_rtl.rst
   * - 18
     - 0b97828 to placement, 3695d35 from the clock tree
     - 3
     - GDS with the ECO stage and the whole sign-off (SIGNOFF OPEN)
     - -154.7 final (-114.2 routed, -32.6 at global route after repair)
     - -24,484
     - -59.4
     - 0
     - router 0; signoff drc passes
     - 17,648 with macros placed (57%)
     - r07_closure_by_class.rst
   * - 19
     - be6f0ad, each later stage at the commit that changed it, all at 2aa1701
     - 3
     - GDS with the ECO stage, the whole sign-off (SIGNOFF FAIL on stale pending rows; electrical open) and revision B
     - +3.8 final (-68.4 routed, +2.1 at global route after repair)
     - 0
     - +0.4
     - 0
     - router 0; signoff drc passes
     - 17,648 with macros placed (57%), 18,091 final (58%)
     - r08_one_tree.rst
   * - 20
     - 567fecf
     - 3
     - global routing, stopped in detailed routing (its stages repeated run 19's; the ECO stage of that commit, run alone on run 19's routed layout, left 1 slew pin and a hold miss of 0.4 ps)
     - -137.9 at global route before repair
     - -2,313
     - -6.7
     - 0
     -
     - 17,648 with macros placed (57%)
     - r09_one_commit.rst
   * - 21
     - 982bfff
     - 3
     - GDS with the ECO stage, the whole sign-off (SIGNOFF FAIL on slack alone) and revision B, one clean run of one commit
     - -2.3 final (-68.4 routed, +2.1 at global route after repair)
     - -2.3
     - -1.0
     - 0
     - router 0; signoff drc passes
     - 17,648 with macros placed (57%); 6,682 of cells final
     - r09_one_commit.rst
   * - 22
     - 71f8919
     - 3
     - GDS with the ECO stage and its last round, the whole sign-off (SIGNOFF PASS) and revision B (SIGNOFF PASS), one clean run of one commit; ``--release`` passes on both configurations: release 1.0
     - +3.2 final (-68.4 routed, +2.1 at global route after repair)
     - 0
     - +2.6
     - 0
     - router 0; signoff drc passes
     - 17,648 with macros placed (57%), 18,091 final (58%); 6,351 of cells in sign-off
     - r10_release.rst
   * - 23
     - 9e916b7
     - 3
     - GDS on a clock tree designed to one buffer's reach, with the ECO stage and its last round, the whole sign-off (SIGNOFF PASS), revision B (SIGNOFF PASS) and the clock-slew script passing (0 of 7,281 tree pins over 60 ps, worst 51.9 ps), one clean run of one commit: release 1.1
     - +4.8 final (-13.3 routed, +1.1 at global route after repair)
     - 0
     - +6.8
     - 0
     - router 0; signoff drc passes
     - 17,648 with macros placed (57%), 18,022 final (58%); 6,282 of cells in sign-off
     - r11_designed_tree.rst
   * - 24
     - 91a1dc4
     - 3
     - GDS with 41 spare groups and revision B as a metal-only change on them, one clean run of one commit: revision A SIGNOFF FAIL on hold alone (-0.25 ps at FF, one endpoint), every project script passing
     - +3.8 final (-102.9 routed, -89.3 at global route before repair)
     - 0
     - -0.25
     - 0
     - router 0; signoff drc passes
     - 6,357 of cells in sign-off (58.3%), 57.4 of them spares
     - r12_spares.rst
   * - 25
     - 4a83d8f
     - 3
     - as run 24, with the ECO stage's last round putting one RVT inverter or buffer on a hold path: revision A SIGNOFF PASS (28 passed) and every project script passing; revision B still being built when recorded
     - +3.8 final (-102.9 routed, -89.3 at global route before repair)
     - 0
     - +2.4
     - 0
     - router 0; signoff drc passes
     - 6,357 of cells in sign-off (58.3%), 57.4 of them spares
     - r12_spares.rst
   * - 26
     - abb1245
     - 3
     - as run 25, one clean run of one commit to the end: revision A SIGNOFF PASS (28 passed), revision B as a metal-only change on 7 spares SIGNOFF PASS (28 passed; 0 cells added or moved, M1 to M7 and V1 to V6 touched, V7 to M9 held), every project script passing on both, make release SIGNOFF PASS on both: release 1.2
     - +3.8 final (-102.9 routed, -89.3 at global route before repair)
     - 0
     - +2.4
     - 0
     - router 0; signoff drc passes
     - 6,357 of cells in sign-off (58.3%), 57.4 of them spares
     - r12_spares.rst
   * - 27
     - 1c252a7
     - 3
     - memory clock gates on early enables, gate splits above 100 um, global route with 1.10 times the layer capacitance and a second setup repair after its reroute: revision A SIGNOFF PASS (28 passed) at 59.2 mW against 70; revision B metal-only on 7 spares SIGNOFF PASS (28 passed, 0 cells added or moved, 59.1 mW); layout check failed on spare39_flop (5.1 um from its point), so make signoff did not exit 0
     - +11.1 final (-10.8 routed, +2.0 at global route as written)
     - 0
     - +10.0
     - 0
     - router 0; signoff drc passes
     - 6,391 of cells in sign-off (58.4%), 58.8 of them spares
     - r13_power.rst
   * - 28
     - 7a3fbe5
     - 3
     - as run 27 with spare group spare39 put back at its planned rows: revision A SIGNOFF FAIL (23 passed; grid, routing, LVS and IR failed on spare39's cells, left in the orientation of the rows the legalizer had moved them to, and clocks on 62.3 ps of clock slew at TT at one register 50.4 um from its leaf driver) at 59.2 mW; revision B stopped by hand at its ECO stage
     - +14.9 final (-29.5 routed, +2.0 at global route as written)
     - 0
     - +10.0
     - 0
     - router 0; signoff drc passes
     - 6,377 of cells in sign-off (58.4%), 58.8 of them spares
     - r13_power.rst
   * - 29
     - ad60b77
     - 3
     - as run 28 with spare39's cells in their rows' orientation and 15 registers moved to a nearer leaf of their tree; revision A alone, flow and sign-off: SIGNOFF PASS (28 passed, lock not applicable in the clone) at 59.2 mW, clock slew worst 58.1 ps at SS
     - +7.4 final (+3.2 routed, +0.6 at global route as written)
     - 0
     - +8.9
     - 0
     - router 0; signoff drc passes
     - 6,390 of cells in sign-off (58.4%), 58.8 of them spares
     - r13_power.rst
   * - 30
     - a6e1486
     - 3
     - as run 29, one clean run of one commit to the end: revision A SIGNOFF PASS (28 passed, lock with the locked testbench) at 59.2 mW against 70, revision B metal-only on 7 spares SIGNOFF PASS (28 passed; 0 cells added or moved, 59.1 mW), every script of make signoff passing, make release SIGNOFF PASS on both (29 passed each): release 1.3
     - +7.4 final (+3.2 routed, +0.6 at global route as written)
     - 0
     - +8.9
     - 0
     - router 0; signoff drc passes
     - 6,390 of cells in sign-off (58.4%), 58.8 of them spares
     - r13_power.rst
   * - 31
     - c79f648
     - 3
     - 1.0 GHz grade, first attempt: the same RTL with synthesis for 850 ps and full setup repair; placement stopped twice on a spare group put back over end caps (fixed in 59fa580), the tree read 80.4 ps of clock slew at the AXI capture gate, and global routing stopped once on GRT-0229 in repair (fixed in 45e667b); global route at 1.0 ns
     - -147.9 after the first global-route repair
     - -13,904
     - +10.0
     -
     -
     - 17,733 at placement
     - r14_grade.rst
   * - 32
     - 59fa580, tree and global route 45e667b
     - 3
     - 1.0 GHz grade, second attempt: gate enables timed against a clock 150 ps early at placement, scan chains ending at the mean, raise span with the driver; global route at 1.0 ns, worst path a 44.6 fF wire from the header loop to queue 4
     - -168.9 at global route as written
     - -2,195
     - +9.7
     -
     -
     - 17,753 at placement
     - r14_grade.rst
   * - 33
     - a4d01b4
     - 3
     - 1.0 GHz grade, third attempt: run 32 with the gate latency held to the gates and buffering in the global route's repair; both global-route repair passes reached about -48 ps and legalization with the incremental router undid them on the paths from the header loop and the fetcher to the queues and trackers
     - -194.1 at global route as written
     - -15,343
     - +10.5
     -
     -
     - placement -23.3 ps, tree stage -37.3 ps
     - r14_grade.rst
   * - 34
     - 78d2aa5, clock round f8e0ae7
     - 3
     - the mends of a disabled context and of the register-write latency, and the grade's shift bound; first sign-off failed clocks on port-register skew (66.5 ps) and the clock slew script on one trunk net (74.2 ps); the clock ECO round moved that net's driver and bypassed 14 buffers above the AXI capture registers, and sign-off passed with the slew script still over at one pin (65.0 ps)
     - +7.6 final (-7.7 routed, -18.7 at global route as written)
     - 0
     - +6.4
     - 0
     - router 0; signoff drc passes
     - 6,460 of cells in sign-off (58.6%), 57.4 of them spares
     - r15_defects.rst
   * - 35
     - dc17656, clock round bdc6c25, revision B ccb2410
     - 3
     - the clock round on the routed layout ahead of the ECO stage's repair, with the clock net over queue 1's memory split into its driver and a copy (worst tree pin 55.1 ps, was 65.0); revision B on a shortest scan chain (692 to 693 flops); the first revision B missed hold by 19.95 ps into the new flop's scan input, and with its scan link clocked within 5 ps of the register's leaf both revisions sign off
     - +10.4 final (-7.7 routed, -18.7 at global route as written)
     - 0
     - +7.0
     - 0
     - router 0; signoff drc passes
     - 6,453 of cells in sign-off (58.6%), 57.4 of them spares
     - r15_defects.rst
   * - 36
     - c9f293d
     - 3
     - release 1.3.1: one uninterrupted make signoff of one commit in a clean clone; both revisions sign off, every project script passes, make release passes on both; every figure equals run 35's
     - +10.4 final (-7.7 routed, -18.7 at global route as written)
     - 0
     - +7.0
     - 0
     - router 0; signoff drc passes
     - 6,453 of cells in sign-off (58.6%), 57.4 of them spares
     - r15_defects.rst
