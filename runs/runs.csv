run,date,commit,stage,setup_wns_func_slow_ns,setup_tns_func_slow_ns,hold_ws_fast_ns,overflow,drc,cell_area_um2,cells,record
first_placement,2026-12-23,c995762~,place,-0.254,-1.089,-0.103 (ideal clocks),0,not run,419740,22025,2026-12-23-first-synthesis-and-placement.rst
place_after_reconciliation,2026-12-24,02cd00a,place,-0.261,-0.512,-0.106 (ideal clocks),not run,not run,452009,23788,2026-12-24-placement-and-hit-paths.rst
place_hit_balance,2026-12-24,646f437,place,-0.261,-0.512,-0.106 (ideal clocks),not run,not run,not recorded,23788 plus 124 balancing cells,2026-12-24-placement-and-hit-paths.rst
route_first,2026-12-24,646f437,route,-0.914,-3.043,+0.017,0,0 router violations; decks not run,not recorded,not recorded,2026-12-24-first-route.rst
first_full_signoff,2026-12-24,3679cf9,signoff,-0.485,see record,-0.029 (fast); -0.182 (slow),0,571116,546947,28100 placed,2026-12-24-first-full-signoff.rst
place_current,2026-12-24,9f67452,place,-0.331,-0.617,-0.109 (ideal clocks),not run,not run,457644,24014,2026-12-24-placement-and-hit-paths.rst
first_full_signoff_record,2026-12-24,1383037~,signoff,-0.485,see record,-0.029 (fast); -0.182 (slow),0,571116,546947,28100 placed,2026-12-24-first-full-signoff.rst
second_full_signoff,2026-12-24,8258679,signoff,-0.401,see record,-0.024 (scan fast); +0.069 (func fast),0,606756 (old fill),554847,28248 placed,2026-12-24-second-full-signoff.rst
clock_buffers_probe,2026-12-24,57973e6,eco,+0.102 (flow),not recorded,+0.006 (flow),0,not run,not recorded,not recorded,2026-12-24-clock-buffers-and-power.rst
final_signoff,2026-12-24,7c3f11b,signoff,-0.320,see record,+0.056 (func fast); -0.010 (scan fast),0,0,535495,29088 placed,2026-12-24-final-signoff.rst
eco_trial_no_chains,2026-12-24,f4c6091~,eco,-0.208 (flow),-0.208 (flow),+0.063 (flow),0,not run,not recorded,not recorded,2026-12-24-second-full-signoff.rst
eco_with_chains_1734,2026-12-24,8258679,eco,+0.052 (flow),0.000 (flow),+0.061 (flow),0,see second_full_signoff,554847,28248 placed,2026-12-24-second-full-signoff.rst
eco_frozen_first_round,2026-12-24,952e311,eco,-0.254 (flow),not recorded,-0.045 (flow),0,not run,not recorded,not recorded,2026-12-24-final-signoff.rst
corner_scale_chip,2026-12-24,cb7c723,signoff --only timing,+0.315,0.000,+0.051 (every mode),0,not run,not recorded,not recorded,2026-12-24-corner-scale-and-clock-round.rst
signoff_pass,2026-12-24,cb7c723,signoff,+0.315,0.000,+0.051 (every mode),0,0,535890,19289 logic cells synthesized,2026-12-24-signoff-pass.rst
eco_trial_func_third,2026-12-24,7c3f11b,eco,+0.106 before / +0.301 after (flow; unscaled capacitance),not recorded,+0.051 (flow),0,not run,not recorded,not recorded,2026-12-24-corner-scale-and-clock-round.rst
eco_trial_clock_round,2026-12-24,7c3f11b,eco,not recorded,not recorded,+0.029 (typ),0,not run,not recorded,not recorded,2026-12-24-corner-scale-and-clock-round.rst
root_gates_trunk,2026-12-24,8813da1,signoff --only timing,+0.321,0.000,+0.051 (fast),0,not run,not recorded,not recorded,2026-12-24-root-gates-and-trunk.rst
root_gates_signoff,2026-12-24,4d57d16,signoff (make signoff; run repeated with HOME set),+0.321,0.000,+0.051 (every mode),0,0,540459,19343 logic cells synthesized,2026-12-24-root-gates-signoff.rst
trunk_trial_frozen_rtl,2026-12-24,175138d (flow uncommitted),global route,-0.039 (flow),-0.039 (flow),+0.100 (flow),0,not run,not recorded,not recorded,2026-12-24-root-gates-and-trunk.rst
root_gates_as_written,2026-12-24,5772065~ (RTL before review fixes),global route (stopped),+0.047 (flow),0.000 (flow),-0.168 (flow),0,not run,not recorded,not recorded,2026-12-24-root-gates-and-trunk.rst
flow_procs_identity,2026-12-25,0dd005a,final (working build; databases equal to 4d57d16),not recorded,not recorded,not recorded,0,not run,not recorded,not recorded,2026-12-25-release-1.0.rst
release_1_0_signoff,2026-12-25,2292f57,signoff (make signoff on a clean clone),+0.321,0.000,+0.051 (every mode),0,0,540459,19343 logic cells synthesized,2026-12-25-release-1.0.rst
release_1_0_release_run,2026-12-25,2292f57,signoff --release (same build; FAIL in faults: power-loads open),+0.321,0.000,+0.051 (every mode),0,0,540459,19343 logic cells synthesized,2026-12-25-release-1.0.rst
bench_models_shared,2026-12-25,b0211fe,signoff --only design bench gatesim (working build; release chip),not run,not run,not run,not run,not run,not recorded,not recorded,2026-12-25-release-1.0.rst
attempt_1_always_on_set,2026-12-25,01c9a6c,cts (power-cts; 1.0 flow),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-25-always-on-set-attempts.rst
attempt_2_control_gates_spine,2026-12-25,756bb69~ (uncommitted),cts (power-cts),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-25-always-on-set-attempts.rst
attempt_3_converter_gates_at_loads,2026-12-25,756bb69,final (working build; signoff --only timing items),-0.313 (recovery; signoff),not recorded,+0.048 (flow),0,not run,not recorded,not recorded,2026-12-25-release-1.1.rst
release_1_1_try_2119c73,2026-12-25,2119c73,final (clean clone; signoff stopped after clocks),+0.428 (flow),0.000,+0.051 (flow),0,not run,not recorded,not recorded,2026-12-25-release-1.1.rst
release_1_1_try_952eb31,2026-12-25,952eb31,signoff (clean clone; stopped in DRC),-0.745 (cmd_data[1]),-0.745,not recorded,0,not run,not recorded,not recorded,2026-12-25-release-1.1.rst
release_1_1_candidate_signoff,2026-12-25,edf3dfd,signoff (make signoff on a clean clone; SIGNOFF FAIL in clocks: link_clk port skew 0.755 ns),+0.459,0.000,+0.052 (fast),0,0,540470,19328 synthesized / 29205 placed,2026-12-25-release-1.1.rst
release_1_1_signoff_65e448b,2026-12-25,65e448b,signoff (make signoff on a clean clone; failed only on the two pending rows that no longer failed),+0.358,0.000,+0.051 (fast),0,0,541749,19328 synthesized / 29313 placed,2026-12-25-release-1.1.rst
release_1_1_signoff,2026-12-25,624aab6,signoff (make signoff on a clean clone; SIGNOFF PASS; power_loads open; release run on the same build),+0.358,0.000,+0.051 (fast),0,0,541749,19328 synthesized / 29313 placed,2026-12-25-release-1.1.rst
lifted_select_gate_5307a6a,2026-12-25,5307a6a,signoff (make signoff on a clean clone; SIGNOFF PASS but hit_skew 12 of 36 pixels at fast; reverted),+0.382,0.000,+0.050 (fast),0,0,533484,19328 synthesized / 28799 placed,2026-12-25-release-1.1.rst
port_pass_trial_edf3dfd,2026-12-25,edf3dfd + port pass and ECO wire fix (branch state; became 65e448b without the hit balance),final (clone; signoff --only clocks and slack),+0.081,0.000,+0.039 (fast),0,not run,not recorded,not recorded,2026-12-25-release-1.1.rst
release_run_65e448b,2026-12-25,624aab6 on the 65e448b build,signoff --release (before its figures were recorded; failed faults and record),+0.358,0.000,+0.051 (fast),0,0,541749,19328 synthesized / 29313 placed,2026-12-25-release-1.1.rst
cts_trial_ambient_on_root,2026-12-25,624aab6 + ambient gate on the root buffer (working tree; not landed),cts (late max 3.88 ns; the late pins are not behind that gate),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-25-release-1.1.rst
cts_trial_lifted_select_gate,2026-12-25,624aab6 + select gate on the register gate's drive (became 5307a6a),cts (late skew 1.703 -> 1.287 ns; hold buffers 276 -> 265),-2.728 (recovery; as at 624aab6),-40.527,not recorded,not run,not run,not recorded,not recorded,2026-12-25-release-1.1.rst
release_1_1_release_run,2026-12-25,624aab6,signoff --release on the make signoff build (SIGNOFF FAIL: faults; power-loads fails without its planted fault),+0.358,0.000,+0.051 (fast),0,0,541749,19328 synthesized / 29313 placed,2026-12-25-release-1.1.rst
cts_trial_free_running_a,2026-12-25,624aab6 build + lifted select gate + 1200 um branches + root chain per top node + lead margin 0.45 (became 3ffe08e),cts (late skew 1.585 ns at slow in the estimate; free-running pins 2.04 to 2.93 ns; 11 synchronizer delay cells; power-cts 11.3% / 43.5%),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-25-release-1.1-free-running-tree.rst
cts_trial_free_running_b,2026-12-25,624aab6 build + lifted select gate + 1200 um branches + one root chain + lead margin 0.45 (working tree; not landed),cts (late skew 1.300 ns at slow in the estimate; keeps the 2 mm root net; 45 synchronizer delay cells),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-25-release-1.1-free-running-tree.rst
route_trial_3ffe08e,2026-12-25,3ffe08e (copied build from cts on),final (hit-skew-route passed at every corner; clock-tree late skew 1.355 ns; signoff --only clocks and slack passed),+0.371,0.000,+0.054 (fast),0,not run,not recorded,not recorded,2026-12-25-release-1.1-free-running-tree.rst
release_1_1_signoff_78253e6,2026-12-25,78253e6,signoff (make signoff on a clean clone; SIGNOFF PASS; power_loads open),+0.433,0.000,+0.054 (fast),0,0,532927,19328 synthesized / 28784 placed,2026-12-25-release-1.1-free-running-tree.rst
release_1_1_release_run_78253e6,2026-12-25,78253e6,signoff --release on the make signoff build (SIGNOFF FAIL: faults; power-loads fails without its planted fault; record 35 of 35),+0.433,0.000,+0.054 (fast),0,0,532927,19328 synthesized / 28784 placed,2026-12-25-release-1.1-free-running-tree.rst
reproducible_build_b168582,2026-12-25,b168582 (two builds from one place.odb),final (checksums.txt of both builds equal: 70 files),+0.348,0.000,+0.058 (fast),0,0 router violations; decks not run,not recorded,not recorded,2026-12-25-reproducible-build.rst
power_cts_base_78253e6,2026-12-25,78253e6 (clock-tree stage database of the release build),power-cts (partial 43.5% idle 11.3% at slow; E 1.046 mW),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-25-release-1.2.rst
power_cts_change_1,2026-12-25,451c9e2,power-cts (binner time base held off; partial 42.9% idle 11.3%; E 0.901 mW),not recorded,not recorded,not recorded,not run,not run,527187,28273,2026-12-25-release-1.2.rst
power_cts_change_2,2026-12-25,4ef09db,power-cts (frame and acquisition branches on flow-built leaves; partial 42.6% idle 11.3%; E 0.817 mW; 928 hold buffers),not recorded,not recorded,not recorded,not run,not run,527323,28287,2026-12-25-release-1.2.rst
power_cts_change_3,2026-12-25,5bc6b87,power-cts (frame controller fine gates; partial 42.3% idle 11.4%; E 0.732 mW; 646 hold buffers),not recorded,not recorded,not recorded,not run,not run,523106,28145,2026-12-25-release-1.2.rst
route_trial_change_3,2026-12-25,5bc6b87 through routing and the ECO stage of f7049e2 (clock passes),final (power-loads 42.1% partial 11.3% idle at slow; worst clock pin 0.106 ns typical),+0.480,0.000,+0.053 (fast),0,0 router violations; decks not run,not recorded,not recorded,2026-12-25-release-1.2.rst
signoff_544736a,2026-12-25,544736a,signoff (make signoff on a clean clone; SIGNOFF PASS; power_loads open at 42.2%; its twin build differed in cts_func.odb and the slow view),+0.463,0.000,+0.051 (fast),0,0,530999,19726 synthesized / 28959 placed,2026-12-25-release-1.2.rst
release_1_2_signoff_a08c68e,2026-12-25,a08c68e,signoff (make signoff on a clean clone; SIGNOFF PASS; power_loads open at 42.2% partial and 11.4% idle at slow),+0.462,0.000,+0.051 (fast),0,0,531000,19726 synthesized / 28944 placed,2026-12-25-release-1.2.rst
reproducible_build_a08c68e,2026-12-25,a08c68e (second clean clone beside the release build),final (checksums.txt equal to the release build's: 70 of 70 files),+0.462,0.000,+0.051 (fast),0,0,531000,19726 synthesized / 28944 placed,2026-12-25-release-1.2.rst
release_1_2_release_run_a08c68e,2026-12-25,a08c68e,signoff --release on the make signoff build (SIGNOFF FAIL: faults; power-loads fails without its planted fault; record 35 of 35),+0.462,0.000,+0.051 (fast),0,0,531000,19726 synthesized / 28944 placed,2026-12-25-release-1.2.rst
base_07d5da3_new_machine,2026-12-26,07d5da3,signoff (make signoff THREADS=6 on a clean clone on this release's machine; SIGNOFF PASS; make checksums equal to the 1.2 list in 70 of 70 files),+0.462,0.000,+0.051 (fast),0,0,531000,19726 synthesized / 28944 placed,2026-12-26-release-1.3.rst
trial_72d3f9f,2026-12-26,72d3f9f,signoff (make final THREADS=6 and make signoff on a clean clone; SIGNOFF FAIL on electrical: A_WEN and A_MEN of bank 2 macro 0 at 0.6025 ns against 0.5952; hit_skew failed 12 pixels at typical up to 0.203 ns; power_loads 42.0% partial and 11.2% idle),+0.480,0.000,+0.063 (fast),0,0,534943,19665 synthesized / 29099 placed,2026-12-26-release-1.3.rst
eco_trial_5f837bd,2026-12-26,5f837bd (ECO and final stages on the routed database of trial_72d3f9f),final (electrical slack and clocks pass; hit_skew pass with converters 0.044 ns apart; power_loads 42.0%),+0.479,0.000,+0.059 (fast),0,not run,535277,19665 synthesized / 29130 placed,2026-12-26-release-1.3.rst
release_1_3_signoff_71ba96d,2026-12-26,71ba96d,signoff (make signoff on a clean clone; SIGNOFF PASS; power_loads open at 42.0% partial and 11.2% idle at slow; ECO stage and GDS equal to eco_trial_5f837bd),+0.479,0.000,+0.059 (fast),0,0,535277,19665 synthesized / 29130 placed,2026-12-26-release-1.3.rst
ci_e137db5,2026-12-26,e137db5,ci (.ci/run on a clean clone with an empty HOME and THREADS=4; passed in 2901 s; make gate-idle 1570 s; make laser-block 2 s),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-26-release-1.3.rst
trial_e09575c,2026-12-27,e09575c,signoff (make signoff THREADS=8 on a clean clone; sign-off run stopped during DRC after 26 checks passed and electrical failed: 4 SRAM address pins up to 0.696 ns against 0.5952 and fanout7429/X 362.3 fF against 300 and an SRAM A_DOUT at 70.3 fF against 64; setup and hold from the flow's last functional round),+0.576,0.000,+0.051 (fast),0,not run,not recorded,not recorded,2026-12-27-release-1.4.rst
eco_electrical_trial_faaf265,2026-12-27,faaf265 (electrical round of flow/eco.tcl on eco/func_last of trial_e09575c),eco (electrical round; 20 slew and 20 capacitance pins over a limit left; all on pads that face the board),+0.576,0.000,+0.051 (fast),0,not run,not recorded,not recorded,2026-12-27-release-1.4.rst
release_1_4_signoff_22dab08,2026-12-27,22dab08,signoff (make signoff on a clean clone; SIGNOFF PASS; synthesis to routing equal to trial_e09575c and eco/electrical.odb equal to eco_electrical_trial_faaf265 by md5),+0.576,0.000,+0.051 (fast),0,0,533441,19761 synthesized / 29154 placed,2026-12-27-release-1.4.rst
ci_22dab08,2026-12-27,22dab08,ci (.ci/run on a clean clone with an empty HOME and THREADS=4 beside the release build; passed in 3624 s; make gate-idle 2048 s; make laser-block and make tail-cut 2 s each),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-27-release-1.4.rst
ci_e7c5f0f,2026-12-27,e7c5f0f,ci (.ci/run on a clean clone with an empty HOME and THREADS=4; passed in 3518 s; make gate-idle 1863 s; make laser-block and make tail-cut 2 s each),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-27-release-1.4.rst
bench_e09575c,2026-12-27,e09575c,bench (signoff run --only bench on the mended RTL before any layout run; 17 of 17 items passed; the locked bench's runs took 63 s),not run,not run,not run,not run,not run,not run,not run,2026-12-27-release-1.4.rst
tail_cut_1535e3f,2026-12-27,2293ed5 bench on the RTL of 1535e3f (GATE_RTL_DIR),directed run (make tail-cut on the probe build; BENCH FAIL as intended: pointer late and reset in time gave LOST_FRAMES 0 to 2 against 1; 1 error of 122 checks; build 2073 s),not run,not run,not run,not run,not run,not run,not run,2026-12-27-release-1.4.rst
tail_cut_e09575c,2026-12-27,2293ed5 (bench) on e09575c (RTL),directed run (make tail-cut on the probe build; BENCH PASS with 122 checks in five cases; build 2085 s),not run,not run,not run,not run,not run,not run,not run,2026-12-27-release-1.4.rst
tm2_floorplan_cff8758,2026-12-27,cff8758,floorplan (floorplan database written as DEF and streamed with the kit's cells and seal ring and no fill; own deck signoff/decks/topmetal2.drc of 60e0978 by hand: 2 markers of TM2.bR at (1247.52; 366.28) and (1247.52; 2128.52); the kit's deck table topmetal2 with recommended rules on: 0 markers),not run,not run,not run,not run,TM2.bR 2 (own deck); kit deck 0,not run,not run,2026-12-27-release-1.5.rst
signoff_drc_floorplan_cff8758,2026-12-27,60e0978 (deck and configuration) on the floorplan of cff8758,signoff run --only drc (copy of the configuration with that floorplan database and GDS; SIGNOFF FAIL as intended: own/topmetal2/TM2.bR 2 markers at the reported places; gds/cells and density rules failed since the GDS has no standard cells or fill; no rule/TM2.bR item; 601 s),not run,not run,not run,not run,own/topmetal2/TM2.bR 2,not run,not run,2026-12-27-release-1.5.rst
deck_cases_60e0978,2026-12-27,60e0978,make deck-cases (12 cases as expected; the first draft of the deck failed 5 and the deck with a 4.0 um space fails 2),not run,not run,not run,not run,not run,not run,not run,2026-12-27-release-1.5.rst
release_1_5_signoff_60e0978,2026-12-27,60e0978,signoff (make signoff THREADS=8 SIGNOFF_ARGS=--record on a clean clone; SIGNOFF PASS; project checks 12 passed and power_loads open at 42.4%; 6482 s),+0.562,0.000,+0.051 (fast),0,0 (own/topmetal2 included),533573,19761 synthesized / 29164 placed,2026-12-27-release-1.5.rst
ci_60e0978,2026-12-27,60e0978,ci (.ci/run on a clean clone with an empty HOME and THREADS=4 beside the release build; passed in 2316 s; make gate-idle 1190 s; make deck-cases 27 s),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-27-release-1.5.rst
ci_7b0b5ec,2026-12-27,7b0b5ec,ci (.ci/run on a clean clone with an empty HOME and THREADS=4; passed in 2092 s; make gate-idle 1143 s; make deck-cases 26 s),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-27-release-1.5.rst
final_abe0b76_main,2026-12-27,abe0b76 (uncommitted at the start),make final THREADS=8 in the working build (stopped after cts when the release build of 60e0978 started; its floorplan gave the new ring coordinates and 0 markers of the own deck on its GDS without fill),not run,not run,not run,not run,TM2.bR 0 (own deck; floorplan),not run,not run,2026-12-27-release-1.5.rst
tm2_gds_60e0978,2026-12-27,60e0978,final GDS of the release build by hand: own deck 0 markers; the kit's deck table topmetal2 with recommended rules on 0 markers (38 s),not run,not run,not run,not run,TM2.bR 0 (own deck and kit table),not run,not run,2026-12-27-release-1.5.rst
ci_62808fa,2026-12-27,62808fa,ci (.ci/run on a clean clone; stopped during its first step when a header comment of the own deck was corrected in 7b0b5ec),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-27-release-1.5.rst
ci_dc511d4,2026-12-27,dc511d4,ci (.ci/run on a clean clone with an empty HOME and THREADS=4; passed in 2325 s; make gate-idle 1288 s; make deck-cases 30 s),not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,2026-12-27-release-1.5.rst
final_cff8758_main,2026-12-27,cff8758,make final THREADS=8 in the working build before the ring change (stopped in global placement once the cause was known; nothing taken from it),not run,not run,not run,not run,not run,not run,not run,2026-12-27-release-1.5.rst
