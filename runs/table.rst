Run table
=========

Slack figures are at the slow corner (1.08 V, 125 C) with 5% derates and
3% setup uncertainty, in ns. Before the clock tree they use ideal clocks.
Area is the standard-cell area without fill, in um2. A dash means the
figure was not measured at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - first synthesis
     - 85066a2
     - tfb_channel
     - synthesis (14,623 cells, 1,616 registers)
     - -
     - -
     - -
     - -
     - -
     - 203,386
   * - first synthesis
     - 85066a2
     - tfb_core
     - synthesis, channel as a black box (9,870 cells, 1,856 registers)
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial placement
     - 7e11037
     - tfb_channel
     - global placement with scan and repair
     - +0.728
     - 0
     - -
     - -
     - -
     - 241,183
   * - trial placement
     - 7e11037
     - tfb_core
     - global placement with scan and repair, global route estimate
     - +0.518
     - 0
     - -0.38 (ideal clocks)
     - 16 gcells
     - -
     - 211,613
   * - top clock tree
     - -
     - tfb_core
     - trunk, tree, partition balance, setup and hold repair (placement estimates, routed partition views)
     - +0.320
     - 0
     - +0.199
     - -
     - -
     - 239,827
   * - top route
     - -
     - tfb_core
     - detailed route and filler cells, flow extraction
     - +0.515
     - 0
     - +0.161
     - 0 (22 gcell edges over the adjusted capacity)
     - 0 router
     - 251,225
   * - top whole sign-off
     - -
     - tfb_core
     - GDS, first whole sign-off run, 24 checks passed, 10 pins over their load limit
     - +0.494
     - 0
     - +0.123 (fast)
     - -
     - 0 router, deck not finished
     - 251,225
   * - channel first route
     - -
     - tfb_channel
     - partition GDS, sign-off slack and electrical, flow on nominal parasitics
     - +0.011
     - 0
     - +0.073 (fast)
     - 0 (283 gcell edges over the adjusted capacity)
     - 0 router
     - 251,202
   * - channel corner spread
     - -
     - tfb_channel
     - partition GDS, sign-off slack, electrical and clocks, one load over its limit
     - +1.016
     - 0
     - +0.063 (fast)
     - 0 (164 gcell edges over the adjusted capacity)
     - 0 router
     - 252,740
   * - channel load margin
     - -
     - tfb_channel
     - partition GDS, whole sign-off with every check passed but record
     - +0.934
     - 0
     - +0.057 (fast)
     - 0 (207 gcell edges over the adjusted capacity)
     - 0 router, 0 deck
     - 252,430
   * - channel sign-off
     - -
     - tfb_channel
     - partition GDS with input diodes, whole sign-off recorded, SIGNOFF PASS
     - +1.001
     - 0
     - +0.057 (fast)
     - 0 (184 gcell edges over the adjusted capacity)
     - 0 router, 0 deck
     - 254,395
   * - partition re-close
     - 41dc7ca
     - tfb_channel
     - revised budgets and pin buffers, whole sign-off recorded, SIGNOFF PASS
     - +0.642
     - 0
     - +0.069 (fast)
     - 0 (230 gcell edges over the adjusted capacity)
     - 0 router, 0 deck
     - 259,191
   * - top second sign-off
     - 2e7a9fc
     - tfb_core
     - GDS on the re-closed views, hold cut between clocks, whole sign-off recorded, SIGNOFF PASS
     - +0.505
     - 0
     - +0.107 (fast)
     - -
     - 0 router, 0 deck (extra rules not run)
     - 242,282
   * - second flat timing
     - 2e7a9fc
     - both
     - both levels' sign-off netlists and parasitics, slow and fast, both modes
     - +0.374
     - 0
     - +0.060 (fast)
     - -
     - -
     - -
   * - make signoff
     - 8209497
     - both
     - both whole sign-off runs on the same layouts, with the partition testbench, then every project check; SIGNOFF PASS at both levels
     - +0.642 / +0.505
     - 0
     - +0.069 / +0.107 (fast)
     - -
     - 0 router, 0 deck (top: extra rules not run)
     - 259,191 / 242,282
   * - partition outline trials
     - 1d512aa
     - tfb_channel
     - GDS at core widths of 1046.40 to 1053.12 um; 1049.28 um routes to 52.0%
     - +0.165 (flow, both modes)
     - 0
     - +0.060 (fast)
     - -
     - 0 router
     - 257,106
   * - top with the partition pins bounded
     - 71e4235
     - tfb_core
     - route: -0.036 on ``u_chan0/cfg_valid``; with kept drivers at the region's edge +0.185 (flow), +0.127 at sign-off timing
     - +0.127
     - 0
     - +0.105 (fast)
     - 127 gcell edges over the adjusted capacity, all with free tracks
     - 0 router
     - 241,348
   * - flat timing with the budgets compared
     - a192807
     - both
     - both levels' sign-off netlists and parasitics, slow and fast, both modes; every figure within its budget
     - +0.237
     - 0
     - +0.044 (fast)
     - -
     - -
     - -
   * - whole sign-off runs and make checks
     - a192807
     - both
     - SIGNOFF PASS at both levels (29 and 30 checks), then every project check
     - +0.363 / +0.127
     - 0
     - +0.060 / +0.105 (fast)
     - -
     - 0 router, 0 deck (top: extra rules not run)
     - 257,106 / 241,348
   * - release bars
     - b55c50a
     - both
     - ``signoff run --release`` at both levels: SIGNOFF PASS (30 and 31 checks), nothing open
     - +0.363 / +0.127
     - 0
     - +0.060 / +0.105 (fast)
     - -
     - 0 router, 0 deck (extra rules not run at a release)
     - 257,106 / 241,348
   * - release 1.0, make signoff on a clean clone
     - b55c50a
     - both
     - every level from an empty build folder to GDS, SIGNOFF PASS at both levels, every project check, then make handoff (62 files)
     - +0.363 / +0.127
     - 0
     - +0.060 / +0.105 (fast)
     - -
     - 0 router, 0 deck (top: extra rules not run)
     - 257,106 / 241,348
   * - extra DRC rules at the top, alone
     - b55c50a
     - tfb_core
     - ``--only drc`` with the kit's extra rules on one core, on the clean clone's top layout: pass
     - -
     - -
     - -
     - -
     - 0 deck
     - -
   * - release 1.1 patch area, three formulations of the limit
     - bffe8a6, 46c79a8
     - tfb_channel
     - patched synthesis and cone comparison only: 2,610, 2,497 and 2,447 um2 against 2,390
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 1.1 partition ECO
     - 336a886
     - tfb_channel
     - logic patch, placement with start cells locked, area recovery, incremental route, GDS (35 s)
     - +0.374
     - 0
     - +0.073 (fast)
     - 0
     - 0 router
     - 259,454
   * - release 1.1 partition, whole sign-off
     - 0067743
     - tfb_channel
     - SIGNOFF PASS (31 checks), frozen with 391 added, 214 removed, 32 resized, 0 moved, 1,293 nets rerouted
     - +0.374
     - 0
     - +0.073 (fast)
     - -
     - 0 router, 0 deck
     - 259,454
   * - release 1.1 top, whole sign-off
     - 9220d04
     - tfb_core
     - SIGNOFF PASS (31 checks), frozen with no change on any layer, levels on the partition's run
     - +0.104
     - 0
     - +0.109 (fast)
     - -
     - 0 router, 0 deck (extra rules not run)
     - 241,348
   * - both releases, make signoff on a clean clone
     - e8e2631
     - both
     - release 1.0 whole runs and release 1.1 release runs, SIGNOFF PASS at all four, every project check of both releases, then make handoff (62 files each)
     - +0.374 / +0.104
     - 0
     - +0.073 / +0.109 (fast)
     - -
     - 0 router, 0 deck (top: extra rules not run)
     - 259,454 / 241,348
   * - release 2.0 partition, spares at release 1.0's outline
     - 2ed9568
     - tfb_channel
     - flow to GDS (28 s), 24 spare modules; utilization 53.7%, over the window
     - +0.216 (flow)
     - 0
     - +0.031 (fast, flow)
     - 0
     - 0 router
     - 265,510
   * - release 2.0 partition, core 15.84 um wider
     - 2ed9568
     - tfb_channel
     - flow to GDS, 26 spare modules, utilization 52.1%; slack and electrical alone at sign-off
     - +0.589
     - 0
     - +0.031 (fast)
     - 0
     - 0 router
     - 266,009
   * - release 2.0 top, first layout with spares
     - 5724b05
     - tfb_core
     - flow to GDS, 102 spare modules; slack, electrical, structure and equivalence alone at sign-off, then the layout checks alone
     - +0.253
     - 0
     - +0.103 (fast)
     - 0
     - 0 router
     - 274,288
   * - release 2.0 flat timing, first layouts
     - 5724b05
     - both
     - make check-flat-timing on the runs above; hold +0.019 ns at the phasor SRAM's A_DIN[0] in u_chan0
     - +0.228
     - 0
     - +0.019 (fast)
     - -
     - -
     - -
   * - release 2.0 top, after the partition's SRAM hold margin
     - 3a02ffa
     - tfb_core
     - electrical failed: slew 0.629 and 0.605 ns at the configuration SRAMs' A_ADDR[6], limit 0.595 ns
     - +0.227
     - 0
     - +0.100 (fast)
     - 0
     - -
     - -
   * - release 2.0 partition, spare modules legalized freely
     - 3a02ffa
     - tfb_channel
     - spare-cell check failed: a cell 111.1 um from its nearest module, modules moved up to 77 um by legalization
     - +0.489
     - 0
     - +0.085 (fast)
     - 0
     - 0 router
     - 266,408
   * - release 2.0 partition, spare modules locked
     - 59d7c43
     - tfb_channel
     - flow to GDS; every layout and timing check alone at sign-off passed, spare distance 98.9 um, utilization 52.2%
     - +0.460
     - 0
     - +0.058 (fast)
     - 0
     - 0 router, 0 deck
     - 266,838
   * - release 2.0 top, spares locked, repair 10% under the limits
     - c1d7266
     - tfb_core
     - flow to GDS, 97 spare modules; slack, electrical, clocks and placement alone at sign-off passed
     - +0.201
     - 0
     - +0.105 (fast)
     - 0
     - -
     - 272,688
   * - release 2.0 flat timing, locked spares
     - c1d7266
     - both
     - make check-flat-timing and check-clock-skew passed; least budget margin 0.120 ns, skew 135 ps (slow) and 57 ps (fast)
     - +0.176
     - 0
     - +0.045 (fast)
     - -
     - -
     - -
   * - releases 1.0 and 1.1, make signoff-1x in a worktree of e8e2631
     - 7aec686
     - both
     - from an empty build folder: release 1.0 whole runs and release 1.1 release runs, SIGNOFF PASS at all four, every check of both, checksums and frozen counts kept (133 minutes)
     - +0.363 / +0.127 (1.0)
     - 0
     - +0.060 / +0.105 (1.0, fast)
     - -
     - 0 router, 0 deck
     - 257,106 / 241,348 (1.0)
   * - release 2.0 partition, whole sign-off with --record
     - cc3fe36
     - tfb_channel
     - SIGNOFF PASS (29 checks), 42 minutes
     - +0.460
     - 0
     - +0.058 (fast)
     - -
     - 0 router, 0 deck
     - 266,838
   * - release 2.0 top, whole sign-off with --record
     - 3d4f624
     - tfb_core
     - SIGNOFF PASS (30 checks), levels on the partition's run, 41 minutes
     - +0.201
     - 0
     - +0.105 (fast)
     - -
     - 0 router, 0 deck (extra rules not run)
     - 272,688
   * - release 2.0, make checks on the whole runs
     - b4f7502
     - both
     - every check passed; flat least budget margin 0.120 ns, IR 0.114% + 0.061%
     - +0.176 (flat)
     - 0
     - +0.045 (flat, fast)
     - -
     - -
     - -
   * - release 2.0 partition, release run
     - b4f7502
     - tfb_channel
     - SIGNOFF PASS (30 checks, record matched), nothing open, 35 minutes
     - +0.460
     - 0
     - +0.058 (fast)
     - -
     - 0 router, 0 deck
     - 266,838
   * - release 2.0 top, release run
     - 525fb63
     - tfb_core
     - SIGNOFF PASS (31 checks, record matched, levels on the partition's run), nothing open, 43 minutes
     - +0.201
     - 0
     - +0.105 (fast)
     - -
     - 0 router, 0 deck (extra rules not run)
     - 272,688
   * - release 2.0 top, drc with the kit's extra rules, one core
     - 301876c
     - tfb_core
     - SIGNOFF FAIL: the extra-rule deck timed out after 180 minutes beside other runs; base decks passed
     - -
     - -
     - -
     - -
     - base decks 0, extra rules not finished
     - -
   * - all three releases, make signoff on a clean clone
     - ceba3bf
     - both
     - release 2.0 release runs SIGNOFF PASS at both levels, its checks, then releases 1.0 and 1.1 in their worktree (four SIGNOFF PASS, checksums and frozen counts kept), 3 h 56 min; then make handoff (69 files)
     - +0.460 / +0.201
     - 0
     - +0.058 / +0.105 (fast)
     - -
     - 0 router, 0 deck (top: extra rules not run)
     - 266,838 / 272,688
   * - release 2.0 top, drc with the kit's extra rules, one core, time-outs times 8
     - ceba3bf
     - tfb_core
     - drc PASS, 3 of 3 items (60 minutes; extra-rule deck 36 minutes, 2.6 GB)
     - -
     - -
     - -
     - -
     - 0 deck, extra rules included
     - -
   * - release 2.1 partition, metal-only change on release 2.0's routed partition, whole run (--record)
     - bd5c29d
     - tfb_channel_metal
     - SIGNOFF PASS, 31 checks; frozen: 0 cells added, removed, resized or moved, 49 nets rerouted
     - +0.460
     - 0
     - +0.058 (fast)
     - -
     - 0 router, 0 deck
     - 266,838
   * - release 2.1 top, release 2.0's layout with release 2.1's partition, whole run (--record)
     - bd5c29d
     - tfb_core_metal
     - SIGNOFF PASS, 31 checks; frozen: nothing changed
     - +0.201
     - 0
     - +0.105 (fast)
     - -
     - 0 router, 0 deck (extra rules not run)
     - 272,688
   * - release 2.1, release runs of both levels
     - bd5c29d
     - both
     - SIGNOFF PASS, 32 checks at each level, nothing open
     - +0.460 / +0.201
     - 0
     - +0.058 / +0.105 (fast)
     - -
     - 0 router, 0 deck (top: extra rules not run)
     - 266,838 / 272,688
   * - releases 2.0, 2.1, 1.0 and 1.1, make signoff on a clean clone
     - 48d9414
     - both
     - release 2.0 release runs SIGNOFF PASS at both levels and its checks, release 2.1's change on it and its release runs SIGNOFF PASS at both levels and checks-2.1, then releases 1.0 and 1.1 in their worktree (four SIGNOFF PASS, checksums and frozen counts kept), 5 h 01 min; then make handoff (69 files each for 2.0 and 2.1)
     - +0.460 / +0.201
     - 0
     - +0.058 / +0.105 (fast)
     - -
     - 0 router, 0 deck (top: extra rules not run)
     - 266,838 / 272,688
   * - strict antenna deck on the flat GDS of releases 2.0 and 2.1 (make check-strict-antenna)
     - 48d9414
     - both, flat
     - no marker in 31 rules at either release (26 minutes each)
     - -
     - -
     - -
     - -
     - 0 strict antenna markers
     - -
   * - release 2.2 first draft partition, assertion through two plain stages, port registers on the reset tree
     - uncommitted draft
     - tfb_channel
     - flow to GDS; sign-off slack passed, but with clear arcs on the clear reached dac_kick[15] 0.111 ns after the DAC budget
     - +0.431
     - 0
     - +0.088 (fast)
     - -
     - -
     - -
   * - release 2.2 partition at release 2.0's outline
     - uncommitted draft
     - tfb_channel
     - flow to GDS; utilization check failed, 52.8% against 52.5%
     - -
     - -
     - -
     - -
     - -
     - 269,912
   * - release 2.2 partition, core 4.80 to 8.16 um wider
     - uncommitted draft
     - tfb_channel
     - flow to GDS at five widths, 51.4% to 52.4% (run record of release 2.2); 5.76 um taken, 51.9%
     - -
     - -
     - -
     - -
     - -
     - 267,033 to 270,868
   * - release 2.2 top, first layout
     - uncommitted draft
     - tfb_core
     - flow to GDS; electrical failed, slew 0.652 ns at a configuration SRAM address pin (limit 0.595)
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 2.2 top, flow slew limit 1.0 ns on every net
     - uncommitted draft
     - tfb_core
     - flow to GDS, 402 nets buffered; slack and electrical failed (setup -0.010 ns, an SRAM output 64.14 fF against 64)
     - -0.010
     - -0.011
     - -
     - -
     - -
     - -
   * - release 2.2 top, buffers on SRAM feeders over 0.6 ns
     - uncommitted draft
     - tfb_core
     - flow to GDS, 23 feeders buffered; electrical passed, setup failed on the bridge's read-data mux
     - -0.005
     - -0.005
     - +0.103 (fast)
     - -
     - -
     - -
   * - release 2.2 top, setup repair margin 0.3 ns
     - 99d70bb
     - tfb_core
     - flow to GDS; slack, electrical and every timing check passed
     - +0.169
     - 0
     - +0.129 (fast)
     - -
     - -
     - 274,747
   * - release 2.2 partition, whole sign-off with --record
     - 99d70bb
     - tfb_channel
     - SIGNOFF FAIL, 28 passed; gatesim of core_reset failed on a copy of the bench in mid edit, and passed in a run of its own on the finished bench (23 minutes)
     - +0.378
     - 0
     - +0.099 (fast)
     - -
     - 0 router, 0 deck
     - 268,413
   * - release 2.2 top, whole sign-off with --record
     - 99d70bb
     - tfb_core
     - SIGNOFF FAIL, 29 passed; levels failed on the partition's run (30 minutes)
     - +0.169
     - 0
     - +0.129 (fast)
     - -
     - 0 router, 0 deck (extra rules not run)
     - 274,747
   * - release 2.2, make checks and make -k checks-bad on the whole runs
     - 99d70bb
     - both
     - every check passed: flat setup +0.241 and hold +0.094 ns, least budget margin 0.114 ns, skew 142 ps (slow) and 56 ps (fast), IR 0.093% + 0.079%; 18 of 18 bad inputs failed as expected
     - +0.241
     - 0
     - +0.094 (fast)
     - -
     - -
     - -
   * - release 2.2, make signoff on a clean clone
     - 99d70bb
     - both
     - release runs SIGNOFF PASS at both levels (29 and 30 checks), every project check passed, 58 minutes; GDS checksums equal the working checkout's; make handoff 69 files
     - +0.378 / +0.169
     - 0
     - +0.099 / +0.129 (fast)
     - -
     - 0 router, 0 deck (top: extra rules not run)
     - 268,413 / 274,747
   * - release 2.2, make signoff on a clean clone, bench clock phase and reset checks added
     - 108a0b9
     - both
     - release runs SIGNOFF PASS at both levels (29 and 30 checks), every project check passed, 60 minutes; GDS checksums equal 99d70bb's
     - +0.378 / +0.169
     - 0
     - +0.099 / +0.129 (fast)
     - -
     - 0 router, 0 deck (top: extra rules not run)
     - 268,413 / 274,747
   * - release 2.2, make signoff again on that clone, core reset simulation with delays added
     - 55cbfe1
     - both
     - nothing rebuilt, SIGNOFF PASS from the same runs, every project check passed, 13 minutes; make handoff 69 files
     - +0.378 / +0.169
     - 0
     - +0.099 / +0.129 (fast)
     - -
     - -
     - 268,413 / 274,747
   * - release 2.2, make signoff again on that clone, top sign-off configuration's comment changed
     - 00237bf
     - both
     - top release run anew SIGNOFF PASS (30 checks), every project check passed, 48 minutes
     - +0.378 / +0.169
     - 0
     - +0.099 / +0.129 (fast)
     - -
     - 0 router, 0 deck (top: extra rules not run)
     - 268,413 / 274,747
   * - release 2.2, top drc with the kit's extra rules (make top-extra-drc)
     - 55cbfe1
     - tfb_core
     - drc PASS, 862 rules (64 minutes, one core)
     - -
     - -
     - -
     - -
     - 0 deck
     - -
   * - release 2.2, the kit's main DRC rules on the flat GDS (make check-flat-drc)
     - 00237bf
     - both, flat
     - PASS, 18,944 metal1_pin_Offgrid markers, all inside the kit's SRAMs (38 and 45 minutes)
     - -
     - -
     - -
     - -
     - 0 outside the SRAMs
     - -
   * - release 2.2, CI on a clean clone with an empty home folder
     - 3d63b12
     - both
     - 9 passed, 0 failed in 23 min 53 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 2.2, CI on a clean clone with an empty home folder
     - f9fcb9f
     - both
     - 9 passed, 0 failed in 22 min 3 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 2.2, CI on a clean clone with an empty home folder
     - 77ad9b9
     - both
     - 9 passed, 0 failed in 21 min 11 s, beside other runs
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 2.2, CI on a clean clone with an empty home folder
     - 99d70bb
     - both
     - 9 passed, 0 failed in 18 min 47 s; coverage in the partition's and the top's lanes
     - -
     - -
     - -
     - -
     - -
     - -
   * - strict antenna deck on the flat GDS of release 2.2 (make check-strict-antenna)
     - 99d70bb
     - both, flat
     - no marker in 31 rules (22 minutes)
     - -
     - -
     - -
     - -
     - 0 strict antenna markers
     - -
   * - release 2.3, top whole run (--record), diodes beside every SRAM input and every gate over half its antenna limit
     - 2d21c7a
     - tfb_core
     - SIGNOFF PASS, 30 checks
     - 0.191
     - 0.000
     - 0.116
     - -
     - 0
     - 286,534
   * - release 2.3, make signoff on a clean clone
     - 3cbcb7a
     - both
     - both release runs SIGNOFF PASS; check-reset-arrival failed (rise at u_chan3 taken by an edge up to 3.647 ns after it)
     - 0.191
     - 0.000
     - 0.116
     - -
     - -
     - -
   * - release 2.3, make signoff on a clean clone (reset chain aimed at 4.7 ns)
     - 6303e62
     - both
     - SIGNOFF PASS at both levels (29 and 30 checks), every project check passed, 62 minutes
     - 0.192 (top), 0.066 (flat)
     - 0.000
     - 0.116 (top), 0.094 (flat)
     - -
     - 0
     - 286,652
   * - strict antenna deck on the flat GDS of release 2.3 (make check-strict-antenna)
     - 6303e62
     - both, flat
     - no marker in 31 rules (22 minutes)
     - -
     - -
     - -
     - -
     - 0 strict antenna markers
     - -
   * - release 2.3, CI on a clean clone with an empty home folder
     - 6303e62
     - both
     - 9 passed, 0 failed in 18 min 34 s
     - -
     - -
     - -
     - -
     - -
     - -
