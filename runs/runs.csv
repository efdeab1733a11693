run,commit,stage,num_gates,cells,registers,area_mm2,die_mm2,util_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
r01,a485efc+,synthesis,64,188130,47488,5.574,,,-1.88,-2681.3,,,,first synthesis; area is cells plus macros; slack is the synthesis estimate with ideal clocks
r02,a485efc+,synthesis,20,91821,20702,3.553,,,-1.33,-201.9,,,,NUM_GATES set to 20 from this count
r03,a485efc+,placement,64,233576,45198,5.43,8.94,73,-1.134,-199.8,,,,first placement; die over 7 mm2; capture flops pulled to the SRAM pins
r04a,a485efc+,global route,20,120564,20980,3.592,5.939,70,-2.340,-23.65,,14233,,60 um channels; no blockages; density 0.70
r04b,a485efc+,global route,20,,20980,3.592,5.939,,0.177,0,,6713,,chosen floorplan: 80 um channels; 50 um gaps; blockages; density 0.80; setup repair
r05,f187284,placement,20,122473,20983,3.604,5.913,71,0.177,0,,8240,,placed and global route trial at the committed flow; slack at the slow corner with ideal clocks
r06,4ccb27e,GDS,20,136718,20983,3.604,5.949,74,0.228,0,0.093,16,0,flow extraction at slow (setup) and fast (hold); overflow over the derated capacity only; router violations 0
r07,c9c9c2b,sign-off,20,137658,20983,3.604,5.949,74.2,0.154,0,0.083,16,2,whole sign-off: 28 checks pass; routing fails on 2 Metal1 spacing markers on one clock leaf net
r08,0518d4a+,GDS,20,137658,20983,3.604,5.949,74.2,0.291,0,0.083,,0,router signal wires start on Metal2 (no Metal1 signal wire); flow extraction; cell recovery not yet in
r09,7416e5e,GDS,20,127322,20983,3.604,5.949,72.7,0.222,0,0.069,,0,shared SRAM tie cells; global route hold margin 0.05 ns; clock clusters 120 um; flow extraction
r10,7416e5e,sign-off,20,127322,20983,3.604,5.949,72.7,0.228,0,0.050,,0,whole sign-off: all checks pass but the pending row of the fixed Metal1 markers; row removed
r11,cf84d77+,ECO,20,127382,20983,3.604,5.949,72.7,0.223,0,0.069,,0,revision B ECO on r10: 60 cells added and 23 resized; flow extraction
r12,cf84d77+,sign-off,20,127382,20983,3.604,5.949,72.8,0.104,0,0.050,,0,revision B whole sign-off: SIGNOFF PASS; worst path through the ECO charge select
r13,24fdb45,release,20,127322,20983,3.604,5.949,72.7,0.228,0,0.050,,0,clean checkout make signoff: SIGNOFF PASS for the base and revision B (revision B setup +0.104 ns); every own check passes
r14a,3f0631d,sign-off,20,127909,20983,3.593,5.940,,0.162,0,0.046,,0,base with 1805 spare cells and the charge reserve: SIGNOFF PASS; core 7.2 um narrower than frozen; cells exclude spares
r14,febf80d,final,20,125855,20983,3.593,5.949,,0.133,0,0.062,,0,base with spares on the frozen core; flow extraction; cells exclude the 1805 spares
r15,febf80d,ECO,20,125855,20983,3.593,5.949,,0.134,0,0.062,,0,revision B on 89 spares: no cell added moved or resized; charge paths +0.38 ns; flow extraction
r15b,984e041,ECO,20,125855,20983,3.593,5.949,,0.140,0,0.060,,0,revision B on 89 spares over the repaired base; charge paths +0.14 ns; corner-scaled extraction
r16,febf80d,sign-off,20,125855,20983,3.593,5.949,,-0.114,-0.114,0.036,,0,revision B on spares: SIGNOFF FAIL on one base path into a filter memory enable; frozen base layers pass
r17,984e041,sign-off,20,125855,20983,3.593,5.949,,0.157,0,0.036,,0,base with spares after the repair on corner parasitics: SIGNOFF PASS; cells exclude the 1805 spares
r18,984e041,sign-off,20,125855,20983,3.593,5.949,,0.152,0,0.036,,0,revision B metal-only on 89 spares: SIGNOFF PASS with base layers frozen; worst path through the charge
r19,0633d2b,release,20,125855,20983,3.593,5.949,,0.157,0,0.036,,0,clean checkout make signoff: SIGNOFF PASS for the base and for revision B on spares (revision B setup +0.152 ns); every own check passes; both also pass with --release; cells exclude the 1805 spares
r20,709f047,measure,20,125855,20983,3.593,5.949,,0.157,0,0.036,,0,release 1.1's layout measured: cell breakdown against r09 and workload power breakdown (73.1 mW); no layout change
r21v12,e2d5223+,global route,20,117383,20983,3.584,5.949,,0.021,0,0.060,31,,trial: static-net leaves; slew 1.5 ns; chains by clock gate; tree aim 0.18 ns; RTL clock gates; placement buffers with 1 ns of slack removed; 4 threads
r21v16,e2d5223+,global route,20,119264,20983,3.584,5.949,,0.167,0,0.096,43,,trial: v12 with leaf span 150 um; tree clusters 200 um at aim 0.25 ns; hold margin 0.10 ns; 4 threads
r22,116412a,release,20,122568,20983,3.584,5.949,,0.184,0,0.075,31,0,clean checkout make signoff with --record: SIGNOFF PASS for the base; cells exclude the 1805 spares; 62.7 mW
r23,4e536d7,final,20,122536,20983,3.584,5.926,,0.184,0,0.096,628,0,derivative psfp_2to1 (trial d5): the flow's final stage; cells exclude the 1805 spares
r24a1,f08ce4a+,partial sign-off,20,,20983,3.584,5.926,,0.175,0,0.069,,,trial: derivative with leaf clusters of 160 um; 63.02 mW; clock check fails on a counter memory
r24a1b,b3887c6+,partial sign-off,20,,20983,3.584,5.926,,-0.175,-0.175,-0.202,,,trial: derivative with leaf clusters of 200 um; 62.35 mW; a filter memory's clock after its flops
r24a2,f08ce4a+,partial sign-off,20,,20983,3.584,5.926,,0.047,0,0.023,,,trial: derivative with tree buffers from size 2; 60.46 mW; clock check fails on a meter state memory
r24a3,9091bdc+,partial sign-off,20,125272,20983,3.584,5.926,,0.195,0,0.099,,,trial: a2 with the lead stage's fixes and slow leads accepted from 0.33 ns; 60.45 mW; clock check fails on two memories by 0.016 and 0.013 ns
r24,33b42ca,sign-off,20,122536,20983,3.584,5.926,,0.247,0,0.066,628,0,derivative psfp_2to1 whole sign-off on the working build: SIGNOFF PASS; cells exclude the 1805 spares; 62.96 mW
r25a1,beff605+,final stage,20,122815,20983,3.584,5.926,,0.181,0,0.096,,,trial: derivative with the port reference chosen on the extracted wires in the repair after routing; 279 more hold cells; no sign-off
r25a2,beff605+,final stage,20,122865,20983,3.584,5.926,,0.156,0,0.099,,,trial: derivative with the port reference chosen on the wires from the tree stage on; 314 more hold cells; one capacitance violation; no sign-off
r25,f1725a4,final stage,20,122536,20983,3.584,5.926,,0.184,0,0.067,,,derivative rebuilt with the port reference chosen on the extracted wires in the final stage: every database byte for byte run r24's; base and revision B final DEFs as release 1.2's
r26d1,c382d75,global route,20,,20983,3.592,5.926,,-14.621,-374.620,-0.425,3703,,trial: derivative flow unchanged on the mended netlist; the repair after routing then stopped on congestion
r26d2,c382d75+,global route,20,,20983,3.592,5.926,,-14.621,-374.620,-0.425,3703,,trial: d1 with -routability_driven; the same layout as d1
r26d3,c382d75+,global route,20,,20983,3.592,5.926,,-4.198,-134.803,-0.331,5042,,trial: d1 with a placement density of 0.75
r26d4,c382d75+,global route,20,,20983,3.592,5.926,,,,,53268,,trial: stream identification registers in a fenced region in the band; the global route did not finish
r26d5,c382d75+,global route,20,,20983,3.592,5.926,,,,,34828,,trial: CAM registers in an inclusive region in the band; the global route did not finish
r26d6,c382d75+,global route,20,,20983,3.592,5.926,,-3.999,-116.364,-2.270,1315,,draw: d1 with the placer's seed 2
r26d7,c382d75+,global route,20,,20983,3.592,5.926,,-3.852,-338.833,,4114,,draw: d1 with the placer's seed 3
r26d8,f854db1+,global route,20,,20983,3.584,5.926,,-3.359,-29.889,,4607,,draw: release 1.2's netlist with the placer's seed 2
r26d9,c382d75+,global route,20,,20983,3.592,5.926,,-4.087,-81.879,,2522,,trial: cell density held to 40% in the inner channels' west parts; 277 open nets at the final stage
r26d10,c382d75+,global route,20,,20983,3.592,5.926,,-14.654,-286.223,,3681,,trial: the placer sees the router's layer derates
r26d11,c382d75+,global route,20,,20983,3.592,5.926,,-0.144,-0.144,0.060,250,,trial: CAM registers held in a box in the band; final +0.155 ns and +0.079 ns with one load violation
r26d12,c382d75+,global route,20,,20983,3.592,5.926,,-3.146,-257.224,-0.002,6912,,draw: d11 with the placer's seed 2
r26,82ecdfe,sign-off,20,120941,20983,3.592,5.949,,0.109,0,0.076,9,0,base whole sign-off on the working build with the mended RTL: SIGNOFF OPEN on the locked case reset_core; cells exclude the 1805 spares; 64.12 mW
r26b,82ecdfe,sign-off,20,120941,20983,3.592,5.949,,0.109,0,0.076,,0,revision B whole sign-off on the new base's spares: SIGNOFF OPEN on the locked case reset_core; 88 spares used; 64.14 mW
r26c,82ecdfe,sign-off,20,125222,20983,3.592,5.926,,0.198,0,0.079,250,0,derivative whole sign-off with the CAM box: SIGNOFF OPEN on the locked case reset_core; cells exclude the 1805 spares; 63.77 mW
r26a1,82ecdfe+,final stage,20,124871,20983,3.592,5.926,,0.156,0,0.079,250,,attempt: derivative repair after routing to 0.055 ns hold; 4384 hold cells
r26a2,82ecdfe+,final stage,20,122811,20983,3.592,5.926,,0.151,0,0.065,250,,attempt: derivative tree and global route hold repairs to 0.06 and 0.05 ns; 4929 hold cells
r26a3,82ecdfe+,final stage,20,123296,20983,3.592,5.926,,0.152,0,0.099,,,attempt: derivative placement buffers removed from 0.6 ns of slack; another placement; 2879 hold cells
r26a4,82ecdfe+,final stage,20,123051,20983,3.592,5.926,,0.167,0,0.074,,,attempt: a1 a2 and a3 together; 2566 hold cells
r26c2,0386525,sign-off,20,122509,20983,3.592,5.926,,0.169,0,0.060,250,0,derivative whole sign-off with a1 and a2: SIGNOFF OPEN on the locked case reset_core; cells exclude the 1805 spares; 63.78 mW
r27,c544e77,sign-off,20,120941,20983,3.592,5.949,,0.109,0,0.076,9,0,release 1.3 clean checkout: base SIGNOFF PASS; layout byte-identical to r26; cells exclude the 1805 spares; 64.12 mW; mutants 27 of 30 and 19 of 20
r27b,c544e77,sign-off,20,120941,20983,3.592,5.949,,0.109,0,0.076,,0,release 1.3 clean checkout: revision B SIGNOFF PASS; 88 spares used; 64.14 mW
r27c,c544e77,sign-off,20,122509,20983,3.592,5.926,,0.169,0,0.060,250,0,release 1.3 clean checkout: derivative SIGNOFF PASS; layout byte-identical to r26; cells exclude the 1805 spares; 63.78 mW
