run,record,rtl,stage reached,cells,registers,core_um,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
1,01_first_synthesis.rst,draft,synthesis,63553,13358,,,,,,,,first synthesis of baltrum_chip; estimate missed by 22.1 ns on the spi_cs_n bound
2,01_first_synthesis.rst,draft,synthesis (core),63625,13386,,,+0.19,,,,,trial CORR_PHASES=4 on baltrum_core; synthesis estimate
3,01_first_synthesis.rst,draft,synthesis (core),65867,15498,,,+0.08,,,,,trial CORR_PHASES=6 on baltrum_core; synthesis estimate
4,02_first_placement.rst,draft,detailed placement,,13358,1883.04,54.3,-12.719,-12.719,,,,MISO register recovery against the wrong falling edge
5,02_first_placement.rst,draft,detailed placement,,13358,1883.04,54.8,+0.639,0.000,,,,after the MISO recovery exception
6,03_early_signoff.rst,draft,early sign-off,,,,,,,,,,DEF unreadable: the kit's technology LEF instead of the platform's
7,03_early_signoff.rst,draft,early sign-off,,,,,,,,,,sdc 20/21 and constrained 18/19: rf_iq limit and scan-data false path
8,03_early_signoff.rst,draft,early sign-off,,,,,,,,,,sdc 21/21 constrained 19/19 exceptions 3/3; with capture 30/30 26/26 3/3
9,04_first_clock_tree.rst,draft,clock tree,,13814,1900.32,54.8,-1.671,-2.550,+0.100,,,outputs held to one period; tree skew 0.76 ns by the builder
10,05_congestion.rst,draft,global route,,13926,1919.04,54.0,,,,26% of die over,,chains ordered by x: SCD nets span 500 um
11,06_placement_to_route.rst,e0c665d9827a,detailed placement,69306,14062,1930.08,53.9,+0.857,0.000,,,,placed at the slow corner: the stage target (-0.42 ns) met
12,06_placement_to_route.rst,e0c665d9827a,detailed route,69306,14062,1930.08,55.5,-0.289,-0.289,+0.029,7 gcell edges,0,flow extraction; the miss is spi_cs_n into its synchronizer
13,07_signoff_timing.rst,e0c665d9827a,sign-off timing,69306,14062,1930.08,,,,-1.477,,,first run: test-mode hold and capture outputs fail; functional setup met
14,07_signoff_timing.rst,e0c665d9827a,sign-off timing,69306,14062,1930.08,,,,-0.172,,,second run: 61 of 63 slack items
15,07_signoff_timing.rst,e0c665d9827a,sign-off timing,69306,14062,1930.08,,+0.645,,-0.496,,,third run: 60 of 63 slack items; func hold +0.022; shift scan-in hold and one slew miss open
16,03_early_signoff.rst,e0c665d9827a,early sign-off,,,,,,,,,,final constraints on the stitched DEF: sdc 30/30 constrained 26/26 exceptions 3/3
17,08_clock_tree_and_scan_in.rst,d2bd1df522bc,ECO after routing,85896,14458,1961.28,56.0,+0.775,0.000,+0.142,9 gcell edges,0,flow extraction; SRAM clock pins levelled; skew 0.176 ns over clk registers and SRAM pins; scan-in delay cells; reset bypass as a kit mux
18,09_pad_straps.rst,not kept,detailed route,,,1961.28,,,,,,900,first pad straps laid over the ring's own: TopVia2 cut shorts and spacing
19,09_pad_straps.rst,d2bd1df522bc,ECO after routing,85896,14458,1961.28,56.0,+0.775,0.000,+0.142,9 gcell edges,0,straps only where the ring missed a rail and stopping at the rail's middle
20,10_gds_and_fill.rst,d2bd1df522bc,GDS,,,1961.28,,,,,,,seal ring and fill: 40008 Activ and GatPoly tiles; views for three corners and three modes
21,11_whole_signoff.rst,d2bd1df522bc,whole sign-off,85896,14458,1961.28,55.7,+0.781,0.000,+0.079,,715,SIGNOFF FAIL: 23 passed; mutants gatesim rtl crossings routing drc record failed; IR 0.233% at 64.3 mW; LVS clean; DRC 657 fill spacing markers and 58 metal density markers
22,11_whole_signoff.rst,465fe3e415c1,partial sign-off on the rebuilt layout,,,1961.28,,+0.528,,+0.141,,0,one pin per terminal and crossing entries: routing 6 of 6 and crossings 13 of 13; flow extraction figures
23,12_fill.rst,465fe3e415c1,DRC on the rebuilt layout,,,1961.28,,,,,,0,own tiled fill on Metal2 to Metal5 and seal-ring keep-out: 0 counted markers (713 Pad.fR noted)
24,13_gate_simulation.rst,465fe3e415c1,gate simulation on the rebuilt layout,,,1961.28,,,,,,,bench with BIST at bring-up: 10 of 10 runs on both netlists from every start
25,14_clean_signoff.rst,93de003,whole sign-off from a clean checkout,74029,14458,1961.76,55.8,+0.784,0.000,+0.116,,0,SIGNOFF OPEN: 28 passed; mutants open; frozen outline; LVS on the new fill; rtl check passes
26,14_clean_signoff.rst,90de2d1,whole sign-off from a clean checkout,73768,14458,1961.76,55.4,+0.669,0.000,+0.087,,0,SIGNOFF OPEN: 28 passed; mutants open (21 of 30 and 12 of 20); lane sync fix; recorded in runs/signoff.csv; own checks of 0ed2bf3 all pass
27,14_clean_signoff.rst,90de2d1,power over the whole workload,,,1961.76,,,,,,,61.17 mW against 64.67 mW over the peak window (0.946)
28,15_release.rst,2161f08,sign-off slack and electrical on the new RTL,73921,14458,1961.76,,+0.802,0.000,-0.008,,,LE weight 54; shift hold at the fast corner on a scan-in head and 5 select pins over their slew limit
29,15_release.rst,1fab253,sign-off slack and electrical,73921,14458,1961.76,,+0.788,0.000,+0.095,,,scan-in heads to a 1.2 ns estimate and 20% slew and load margin in the ECO: both pass
30,15_release.rst,1fab253,whole sign-off from a clean checkout (release 1.0),73896,14458,1961.76,55.7,+0.788,0.000,+0.095,,0,SIGNOFF OPEN: 28 passed; mutants 23 of 30 open (control 14 of 20 met); own checks and hand-off items pass in the same run; recorded in runs/signoff.csv
31,15_release.rst,1fab253,power over the whole workload,,,1961.76,,,,,,,61.54 mW against 65.06 mW over the peak window (0.946)
32,16_flow_parasitics.rst,1fab253,parasitics comparison on the 1.0 layout,,,1961.76,,,,,,,flow against sign-off: 8 of 12 figures apart with the 1.0 RC set-up; all 12 within 20 ps and 1.3% with via resistance from the LEF; capacitance scaled 1.12 and 0.88 by corner; port nets unloaded
33,17_clock_gating.rst,3da3079,clock tree and hold (gating judged before routing),74407,14458,1961.76,,+0.326,,+0.150,,,124 clock gates; every gating check met (worst +1.225 setup and +0.786 hold); insertion 2.63 ns and skew 0.24 ns on placement wires; estimated power 17.34 mW
34,17_clock_gating.rst,3da3079,routed and repaired (first 1.1 layout),,,1961.76,,+0.216,0.000,+0.092,,,sign-off slack; electrical; clocks; power and ir pass: 20.13 mW and 0.075% over the peak window
35,17_clock_gating.rst,ec3b366,routed with the parasitics of record 16 (second 1.1 layout),,,1961.76,,,,,,,19.95 mW over the peak window; its DEF is the one of record 18
36,18_release_1p1.rst,791fce7,whole sign-off from a clean checkout (release 1.1),75011,14506,1961.76,56.2,+0.548,0.000,+0.083,,0,SIGNOFF OPEN: 28 passed; mutants 21 of 30 open (control 14 of 20 met); 19.95 mW against the 52.0 mW goal; own checks and hand-off items pass except the parasitics comparison (slow func setup 86 ps apart); recorded in runs/signoff.csv
37,18_release_1p1.rst,791fce7,power over the whole workload,,,1961.76,,,,,,,18.43 mW against 19.95 mW over the peak window (0.924)
38,19_release_1p2.rst,791fce7,first layout with reset trees (working build),,,1961.76,,+0.541,0.000,+0.089,,0,trees for dp_rst_n and rst_n_core and scan_en: 8 stages and 1.63 to 1.70 ns of insertion on placement wires; sign-off parasitics failed on 5110 tree nets named like their driver cells
39,19_release_1p2.rst,791fce7,tree nets renamed (working build),,,1961.76,,+0.628,0.000,+0.081,,0,sign-off slack: setup +0.628; reset insertion 1.631 and 1.556 ns (8 stages); rst_n pad 4.643 ns; parasitics comparison slow func setup 88 ps apart on a 36-stage lane path
40,19_release_1p2.rst,deef6e5,OpenRCX for the routed stages; pad trees (working build),,,1961.76,,+0.625,0.000,+0.111,,0,parasitics comparison passes all 12 figures; spi_cs_n pad 2.787 ns; rst_n pad 3.631 ns with its synchronizer mid-core
41,19_release_1p2.rst,deef6e5,lone buffers passed up a level (working build),,,1961.76,,+0.766,0.000,+0.104,,0,rst_n pad 3.609 ns over a 1520 um trunk; reset trees 1.658 and 1.546 ns
42,19_release_1p2.rst,232dbb0,whole sign-off from a clean checkout,75011,14506,1961.76,57.5,+0.669,0.000,+0.099,,0,SIGNOFF FAIL on the stale mutant pending row alone (mutants 27 of 30 and 15 of 20 passed); reset sources moved to the rst_n pad: trees 1.965 and 1.951 ns; rst_n pad 3.895 ns (removal padding); supply report failed on the netlist's peak window; make exit status 2; utilization is the routed layout's from sign-off's figures (cell area 1.643 mm2 plus the seven SRAMs' 0.570 mm2 over the 3.849 mm2 core) as in the earlier whole sign-off rows; the own check reads the placed design and gave 55.68%
43,19_release_1p2.rst,3989608,whole sign-off from a clean checkout (release 1.2),75011,14506,1961.76,57.5,+0.669,0.000,+0.099,,0,SIGNOFF PASS: 29 passed; mutants 27 of 30 and 15 of 20; 20.37 mW against the 52.0 mW goal; reset trees 1.965 and 1.951 ns; parasitics comparison 12 of 12; recorded in runs/signoff.csv; utilization is the routed layout's from sign-off's figures (cell area 1.643 mm2 plus the seven SRAMs' 0.570 mm2 over the 3.849 mm2 core) as in the earlier whole sign-off rows; the own check reads the placed design and gave 55.68%
44,20_release_1p3.rst,7d0ef54,whole sign-off from a clean checkout (release 1.3),75011,14506,1961.76,57.5,+0.665,0.000,+0.090,,0,SIGNOFF PASS: 29 passed; main bench alone catches 27 of 30 and 15 of 20 mutants; bench 70 s; 20.07 mW; rst_n pad net 3.049 ns; parasitics comparison 12 of 12; make exit 0; build lost with the machine before the release check ran; utilization corrected from 55.7: that was the own check on the placed design (55.68%) while the column holds the routed layout's figure (sign-off cell area 1.644 mm2 plus the SRAMs over the core; 57.52% by the utilization script on the rebuilt final DEF); of the 1.84 points between them the clock-tree stage adds 1.69 and hold repair and the routed ECO 0.15
45,20_release_1p3.rst,7d0ef54,whole sign-off from a clean checkout repeated on a new machine (release 1.3),75011,14506,1961.76,57.5,+0.665,0.000,+0.090,,0,SIGNOFF PASS with the same runs/signoff.csv and picture; own checks passed; make exit 0 in 1 h 11 min; --release SIGNOFF PASS (30 passed; mutants 27 of 30 and 15 of 20 on the main bench; record 20 of 20); extra DRC rules 0 counted markers; utilization corrected from 55.7: that was the own check on the placed design (55.68%) while the column holds the routed layout's figure (sign-off cell area 1.644 mm2 plus the SRAMs over the core; 57.52% by the utilization script on the rebuilt final DEF); of the 1.84 points between them the clock-tree stage adds 1.69 and hold repair and the routed ECO 0.15
46,21_release_1p4.rst,9b5aebb,ECO of release 1.4 on the 1.3 routed database and whole sign-off of the ECO level from a clean checkout,75236,14540,1961.76,57.9,+0.376,0.000,+0.090,,1,SIGNOFF FAIL on drc alone: Metal2 and fill 24.60% in the window (800 800) to (1600 1600) against 25%; supply IR report stopped on two DEFs among the run's inputs; every other check and own check passed; 3046 cells added 1596 removed 0 moved 7291 nets rerouted
47,21_release_1p4.rst,07e95c0,ECO of release 1.4 and whole sign-off of the ECO level from a clean checkout (release 1.4),75236,14540,1961.76,57.9,+0.376,0.000,+0.090,,0,SIGNOFF PASS: 30 passed; Metal2 fill squares of 3.18 um on the ECO's GDS; own checks and hand-off items passed; 1.3 bench passed on the final netlist; 20.18 mW; make exit 0 in 1 h 28 min; recorded in runs/signoff.csv as baltrum_eco; --release SIGNOFF PASS (31 passed; mutants 27 of 30 and 15 of 20 on the main bench; record 20 of 20)
48,22_release_1p5.rst,3ebbd04,whole sign-off of the repaired RTL laid out anew from a clean checkout (release 1.5),77566,14716,1961.76,58.6,+0.503,0.000,+0.102,,0,SIGNOFF PASS: 29 passed; own checks passed; hand-off views stopped on an unset make variable (make exit 2) and passed with every other hand-off item at 3977678 on the same build; 20.85 mW; main bench alone catches 27 of 30 and 15 of 20 mutants; bench 59 s; make 1 h 21 min
49,22_release_1p5.rst,3977678,release check of record 22's build (release 1.5),77566,14716,1961.76,58.6,+0.503,0.000,+0.102,,0,signoff run --release: SIGNOFF PASS (30 passed; main bench alone catches 27 of 30 and 15 of 20 mutants; record 20 of 20) in 75 min beside a CI dry run
50,22_release_1p5.rst,da48f9b,kit's extra DRC rules on record 22's GDS (release 1.5),77566,14716,1961.76,58.6,+0.503,0.000,+0.102,,0,make extra-drc THREADS=8: drc PASS in 4347 s (863 rules; 0 counted markers; 713 pad markers in the kit's black boxes not counted; density not checked here)
51,22_release_1p5.rst,da48f9b,main bench alone on record 22's build (release 1.5),77566,14716,1961.76,58.6,+0.503,0.000,+0.102,,0,signoff run --only bench: 16 of 16 items passed; the twelve runs took 41 s (guidance 40 s) beside one single-threaded DRC deck
52,23_release_1p6.rst,1b73f89,pad ring DRC on release 1.5's flow rebuilt before the mend (main deck),77566,14716,1961.76,58.6,+0.503,0.000,+0.102,,0,check-pad-ring-drc's main deck: 180 TV2.a and 180 TV2.b markers over the five VDD pads' rails; TM2.bR measured at (330.58 1262.00) and (2393.46 1578.00); maximal deck stopped unfinished
53,23_release_1p6.rst,92b4a25,whole sign-off of the mended pad straps (release 1.6),77566,14716,1961.76,58.6,+0.503,0.000,+0.102,,0,SIGNOFF PASS: 29 passed; own checks passed with the script of 86e2a34 (pad ring DRC 0 markers in the band with both decks); hand-off items passed; 20.85 mW; IR 0.080%; bench 48 s under load; make 1 h 56 min
54,23_release_1p6.rst,86e2a34,release check of record 23's build (release 1.6),77566,14716,1961.76,58.6,+0.503,0.000,+0.102,,0,signoff run --release: SIGNOFF PASS (30 passed; main bench alone catches 27 of 30 and 15 of 20 mutants; record 20 of 20) in 68 min; bench 58 s under load
