run,rtl,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
p1,working tree after ece7d65,units and ddc_channel kept; medium effort,place,-62.5,-7684.7,,,,,63.6,place_first.rst
p2,working tree after ece7d65,units and ddc_channel kept; high effort; setup repair,place,-42.1,-98.4,,,,,,place_first.rst
p3,working tree after d5cbb86,units kept; ddc_channel flat; high effort,place,-9.4,-43.3,,0.0989,,30821,63,place_first.rst
p4,working tree after a6db2b9,as p3,place,5.5,0.0,,,,,,place_first.rst
p5,working tree after 6ea4c1b,as p3,place,-59.5,-2073.8,,0.0995,,30780,63,place_first.rst
p6,working tree after 6ea4c1b,as p3; layout effort high,place,-84.6,-3122.7,,0.0991,,30934,63,place_first.rst
p7,working tree after 1e0e81b,as p3,place,-8.2,-181.8,,0.0985,,30917,63,place_first.rst
p8,54c0299,as p3,place,-14.1,-392.4,,0.0993,,30984,63.2,place_first.rst
c1,54c0299,as p3,cts,-547.2,-431144.2,0.9,,,,,cts_first.rst
p9,54c0299,as p3; functional scan ports given the whole cycle,place,-14.9,-418.9,,,,,,place_first.rst
p10,13eb04d,CHANNELS = 3; rows replanned for 30 macros,place,0.15,0.0,,0.0987,,23316,62.2,place_three.rst
p11,c1a9cba,as p10,place,-816.4,-818.8,,,,,,place_three.rst
p12,c1a9cba,as p10; frame_valid reset gate excepted,place,12.1,0.0,,0.0999,,23584,63.0,place_three.rst
p13,ecf6375,as p10; frame_valid gated by the reset pin,place,14.0,0.0,,0.0996,,23331,62.0,place_three.rst
c10,c1a9cba,as p12; planned trees in the flow's stage,cts,12.4,0.0,10.0,,,,,cts_in_flow.rst
r1,deca447,as p13; first detailed route,route,8.6,0.0,,70,2,,,route.rst
r2,40c941f,as r1; pins inside the die on M4 tracks,final,12.2,0.0,,70,0,23764,63,route.rst
s2,40c941f,sign-off of r2,signoff,15.2,,4.7,,,,,route.rst
r3,72469d6,as r2; reset bypass selects as kit cells,final,,,,not recorded,0,,,route.rst
r4,25463ff,as r3; framer drain on valid_q; M7 pairs every 20 um,final,-1.1,,,not recorded,0,,,route.rst
s3,daa1966,sign-off of r4,signoff,2.3,,-5.9,,,,,route.rst
x1,work tree after daa1966,as r4; clk_core one step ahead (trial),final,,,,,,,,route.rst
x2,work tree after daa1966,as r4; clk_core 10 ps ahead; test-control repair; ECO (trial),final,,,9.1,,0,,,route.rst
x3,work tree after daa1966,as r4; target on routed arrivals; ECO (trial),final,2.6,0.0,9.3,,0,,,route.rst
r5,63818e0,as x3; repairs aim 10 ps beyond setup,final,3.9,0.0,9.3,not recorded,0,23979,63.7,route.rst
s4,c33ff3a,sign-off of r5,signoff,6.4,0.0,8.3,,0,23979,63.7,signoff_s4.rst
r6,f1cfdcf,as r5; ECO removes an idle clock buffer,final,3.9,0.0,9.3,not recorded,0,23979,63.7,route.rst
s5,f1cfdcf,sign-off of r6,signoff,6.4,0.0,7.9,,0,23979,63.7,signoff_s5.rst
x4,work tree after 8b1cf64,half-band sums kept,final,-41.0,,,,,,,route.rst
x5,work tree after 8b1cf64,as x4; repairs from the clock tree give more area for period,final,-35.6,,-5.1,,,,,route.rst
x6,work tree after 8b1cf64,as x4; other units from the operator choices of r6,final,7.6,0.0,4.6,,0,,,route.rst
r7,22c1b6b,as x6; hold ECO on extracted wires,final,7.6,0.0,10.1,24,0,23972,63.7,route.rst
s6,22c1b6b,sign-off of r7,signoff,10.4,0.0,10.0,,0,23972,63.7,signoff_s6.rst
s7,90d4fe8,sign-off of r7 rebuilt by the flow of 90d4fe8,signoff,10.4,0.0,10.0,,0,23972,63.7,signoff_s7.rst
s8,0569be0,make signoff on r7 rebuilt by the flow of 0569be0,signoff,10.4,0.0,10.0,,0,23972,63.7,signoff_s8.rst
x7,work tree after 98325d2,r7's RTL; fresh operator draw; sums kept,final,-41.0,-544.9,9.4,71,0,23918,,route.rst
x8,work tree after 98325d2,split integrators and two-stage tone adder; fresh draw; sums kept,final,37.2,0.0,10.0,38,0,24290,,route.rst
x9,work tree after 98325d2,as x8; sums not kept,final,23.8,0.0,,29,0,23868,,route.rst
x10,work tree after 98325d2,as x8; register file region,final,20.0,0.0,,19,0,23967,,route.rst
x11,work tree after 98325d2,as x10; clock generator region,final,14.3,0.0,8.5,40,0,23986,,route.rst
x12,work tree after 98325d2,as x11; dividers last in their chain,final,39.4,0.0,9.6,70,0,23959,,route.rst
x13,work tree after 98325d2,as x12; sums not kept,final,16.7,0.0,9.1,71,0,24067,,route.rst
x14,work tree after 98325d2,reviewed RTL; divider path isolated; tone and mixer bank region,place,-576.1,,,,,,,route.rst
x15,work tree after 98325d2,as x14 without the bank region,cts,,,,,,,,route.rst
x16,work tree after 98325d2,as x15; clock generator region 8 um from the corner,place,-2.0,,,,,,,route.rst
x17,work tree after 98325d2,as x16; only the reset synchronizer and dividers in the region,final,22.5,0.0,9.3,21,0,23989,,route.rst
x18,work tree after 98325d2,as x17; sums not kept,final,24.9,0.0,9.8,35,0,23978,,route.rst
x19,work tree after 9ff7575,as x17; dividers off the scan chains,final,57.6,0.0,9.5,19,0,23910,,route.rst
r8,9bde7bf,as x19,final,57.6,0.0,9.5,19,0,23910,,route.rst
x20,work tree after 9bde7bf,as x19; provable synthesis mode; region 8 um,final,26.1,0.0,,,0,,,route.rst
x21,work tree after 9bde7bf,as x19; synthesis seed 1,final,42.0,0.0,,,0,,,route.rst
x22,work tree after 9bde7bf,as x19; synthesis seed 2,final,23.6,0.0,9.3,,0,,,route.rst
x23,work tree after 9bde7bf,as x22; clk_core lead 8 ps; bypass tap never late,final,22.2,0.0,9.8,11,0,24281,,route.rst
r9,2aca7f0,as x23,final,22.2,0.0,9.8,11,0,24281,,route.rst
s9,949ce2e,make signoff on x17; failed port skew and record,signoff,27.2,,9.1,,0,,,signoff_s9.rst
s10,9bde7bf,sign-off of r8 with --record,signoff,63.2,0.0,9.0,,0,,,signoff_s9.rst
s11,2aca7f0,sign-off of r9 with --record,signoff,28.1,0.0,9.8,,0,,64.5,signoff_s11.rst
s12,04df510,release sign-off of r9 (--release),signoff,28.1,0.0,9.8,,0,,64.5,signoff_s12.rst
s13,04df510,make signoff from a fresh clone of the release,signoff,28.1,0.0,9.8,,0,,64.5,signoff_s13.rst
t1,8c401e54 netlist of ddc_engine_c4 at 5571ed0,four channels; units free; regions for the register file and the reset corner,place,28.6,0.0,,0.094,,,62.6,place_c4.rst
t2,as t1,tone bank in one row per channel,place,-109.5,-1726.4,,0.097,,,62.6,place_c4.rst
t3,as t1,tone bank in one region with the mixers,place,-303.3,-16456.7,,0.096,,,62.6,place_c4.rst
t4,as t1,tone bank in one region without the mixers,place,-980.8,-1086.3,,0.098,,,62.6,place_c4.rst
t5,as t1,as t3 with the active clk_core banks and the tone adder,place,-565.7,-13470.5,,0.096,,,62.6,place_c4.rst
r10,working tree before 5571ed0,first four-channel layout; clk_core 414.1 ps at SS,final,41.9,0.0,9.6,0,0,,,route_c4.rst
x24,working tree before 5571ed0,trees of r10 with a skew bound of 45 ps; not routed,cts,,,,,,,,route_c4.rst
x25,working tree before 5571ed0,sink clusters 40/50 um; clk_core 399.5 ps,final,,,,0,0,,,route_c4.rst
x26,working tree before 5571ed0,no trunk rule and clk_core lead 20 ps; clk_core 395.0 ps,final,,,,0,0,,,route_c4.rst
x27,working tree before 5571ed0,trunk rule on all trees and lead 20 ps; clk_core 384.1 ps,final,,,,0,0,,,route_c4.rst
x28,working tree before 5571ed0,clusters and no trunk rule and lead 28 ps; clk_core 369.4 ps and pairs 50.8 ps,final,,,,0,0,,,route_c4.rst
x29,working tree before 5571ed0,clusters 56/60 um and lead 25 ps; clk_core 378.6 ps,final,,,,0,0,,,route_c4.rst
r11,5571ed0,four-channel trees of the level's settings; clk_core 371.2 ps and pairs 34.3 ps,final,29.4,0.0,9.8,0,0,,65.1,route_c4.rst
r12,4f78cb1,r11 with the spare tie nets renamed,final,29.4,0.0,9.8,0,0,,65.1,route_c4.rst
s14,5571ed0,sign-off of r11 with --record; stopped after the netlist reader refused the spare tie net names,signoff,,,,,,,,route_c4.rst
s15,1f9e431,sign-off of r12 with --record; SIGNOFF PASS,signoff,34.4,0.0,9.3,,0,,65.1,signoff_s15.rst
s16,129d72e,make signoff --release of ddc_engine from a fresh clone of release 1.1; netlist and DEF of r9 byte for byte,signoff,28.1,0.0,9.8,,0,,64.5,release_1_1.rst
s17,129d72e,make signoff --release of ddc_engine_c4 from a fresh clone of release 1.1; netlist and DEF of r12 byte for byte,signoff,34.4,0.0,9.3,,0,,65.1,release_1_1.rst
e1,working tree after 1e56198,ECO on r12 with spare inverters on all four lanes; 26 nets routed; two slew violations on the DAC lanes,eco,29.4,0.0,9.8,,0,,65.1,eco1.rst
e2,fdf9a1a,ECO on r12: spares on the ADC lanes and the ID bits; DAC lanes on the inverted net; 21 nets routed; no slew violation,eco,29.4,0.0,9.8,,0,,65.1,eco1.rst
s18,d6ba53f,sign-off of e2 with --record; SIGNOFF PASS; frozen against r12: 0 cells changed; 21 nets rerouted,signoff,34.4,0.0,9.3,,0,,65.1,eco1.rst
s19,b91e106,make signoff --release of ddc_engine_c4 from a fresh clone of release 1.2's first commit; r12 byte for byte; its ECO part stopped without the patched synthesis,signoff,34.4,0.0,9.3,,0,,65.1,release_1_2.rst
s20,f0fe049,make signoff --release of ddc_engine_c4_eco1 from a fresh clone of release 1.2; r12 and e2 byte for byte; SIGNOFF PASS,signoff,34.4,0.0,9.3,,0,,65.1,release_1_2.rst
l1,working tree after ab7b5e1,level RTL; memory clock gates (ICGx1) as sinks of the channel tree; pins from r12,signoff,40.6,0.0,9.5,,,,,power_c4_lp.rst
l2,working tree after b5bec42,as l1; memory gates on a tree of their own 25 ps ahead; chains cut by clock branch; 27 scan-enable slew misses,signoff,33.4,0.0,9.5,,0,,,power_c4_lp.rst
l3,working tree after b5bec42,as l2; chains reordered by clock leaf after the tree; 35 scan-enable slew misses,signoff,38.5,0.0,9.3,,0,,,power_c4_lp.rst
l4,working tree after 9f8bc38,as l3; threshold recovery on the routed layout with clock cells not yet kept; reset path into the memory gates missed,signoff,-24.5,,9.5,,0,,,power_c4_lp.rst
l5,working tree after 1e344c4,reset out of the memory gates' enable; clock nets kept; slew repair on extracted wires; 94 scan-enable slew misses,signoff,14.1,0.0,9.1,,0,,,power_c4_lp.rst
l6,working tree after 1e344c4,as l5 with the scan controls' case analysis lifted for the slew repair,signoff,11.9,0.0,9.1,,0,,,power_c4_lp.rst
l7,working tree after f7fcabd,as l6 with registers in the threshold recovery,signoff,11.7,0.0,9.2,,0,,,power_c4_lp.rst
l8,3d97064,as l7 with the divider paths kept; final DEF equal to l7's,final,,,,,0,,64.2,power_c4_lp.rst
s21,3d97064,sign-off of l8 with --record; SIGNOFF PASS; 29 passed; power 137.57 mW on the workload at TT; frozen against r12 in ports pins pin order outline,signoff,11.7,0.0,9.2,,0,,64.2,power_c4_lp.rst
s22,4bad9e2,make signoff --release of ddc_engine_c4_lp from a fresh clone of release 1.3; r12 and l8 byte for byte; SIGNOFF PASS; 30 passed; 16 of 16 own checks,signoff,11.7,0.0,9.2,,0,,64.2,release_1_3.rst
r13,dd08270,repaired RTL; pins from r9's record,final,28.1,0.0,9.0,34,0,,63.4,repair_1_4.rst
r14,dd08270,repaired RTL; pins from r12's record,final,19.0,0.0,9.1,17,0,,65.2,repair_1_4.rst
l9,dd08270,repaired RTL of the power-recovered level; clk_core 420.6 ps at SS over its 380 ps ceiling,final,15.0,0.0,6.1,52,0,,,repair_1_4.rst
l10,51b3510,l9's placement with the clock gates moved to the centre of their loads before the trees; clk_core 363.4 ps at SS,final,15.0,0.0,8.2,39,0,,,repair_1_4.rst
s23,working tree after e4c41dd,sign-off of r13 with --record; SIGNOFF PASS; 28 passed,signoff,32.0,0.0,8.7,,0,,63.4,repair_1_4.rst
s24,working tree after 0c1df67,sign-off of r14 with --record; SIGNOFF PASS; 28 passed,signoff,21.8,0.0,9.0,,0,,65.2,repair_1_4.rst
l11,2cd7b1d,l10's synthesis placed anew with the resizer's buffers out of the unit regions; placement audit +23.6 ps,final,15.1,0.0,5.1,34,0,,,repair_1_4.rst
s25,working tree after 51b3510,sign-off of l10 with --record; slack failed by 8.8 ps at SS on the scan input of dividers_started; stopped,signoff,-8.8,,,,,,,repair_1_4.rst
s26,e8d4378,make signoff --release of ddc_engine from a fresh clone; r13's netlist and final DEF byte for byte; SIGNOFF PASS; 29 passed; record 19 of 19,signoff,32.0,0.0,8.7,,0,,63.4,repair_1_4.rst
s27,working tree after 2cd7b1d,sign-off of l11 with --record; SIGNOFF PASS; 29 passed; power 136.60 mW on the workload at TT; frozen against r14 in ports pins pin order outline,signoff,3.9,0.0,8.0,,0,,64.0,repair_1_4.rst
