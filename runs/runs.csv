run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
engine_place_01,tlstx_engine,place,-84.8,-22911,29.5,,,,63a2d42,two ring sub-stages a round; 507 failing ends in the second
engine_place_01,tlstx_engine,place,9.3,0,26.4,,,,8769e76,three ring sub-stages a round; utilization 65.3%
engine_cts_01,tlstx_engine,cts,-64.5,-439.0,10.0,,,14138.5,a4ee2ad,clock gates barred from sizing; ctx_valid to clock gate enables misses by the gates' early clock
engine_cts_02,tlstx_engine,cts,-71.9,-785.0,10.0,,,14194.9,a4ee2ad,clock gates copied and sized; DC gates (110 ps enable setup) chosen
engine_cts_03,tlstx_engine,cts,-12.8,-84.7,10.0,,,14181.4,a4ee2ad,clock gates copied and sized with DC gates barred
engine_grt_01,tlstx_engine,grt,-32.9,-706.5,0.1,0,,14181.4,a4ee2ad,no repair on global routes; 260 tracks over derated capacity with free tracks
engine_grt_02,tlstx_engine,grt,-11.4,-11.4,10.1,0,,14337.6,a4ee2ad,repair on global routes; one path (scan_out[10]) left
engine_route_01,tlstx_engine,final,12.0,0.0,8.1,0,0,14337.6,a4ee2ad,extracted in the flow; sign-off SS +17.2 setup and FF +3.9 hold
engine_cts_02,tlstx_engine,cts,-71.9,-785.0,9.6,,,14194.9,a4ee2ad,hold at FF read again from the run's log; it was 9.6 and not 10.0 as in the row above
engine_cts_04,tlstx_engine,cts,-0.5,-0.5,13.1,,,14166.6,9cfba6a,M5 straps at 2.7 um and FIFO macro straps; macro clocks on own buffers; hold margin 15 ps
engine_grt_03,tlstx_engine,grt,2.0,0.0,14.5,0,,14331.1,9cfba6a,14 tracks over derated capacity with free tracks
engine_route_02,tlstx_engine,final,12.4,0.0,9.9,0,0,14331.1,9cfba6a,sign-off PASS; SS setup +17.6 ps; FF hold +12.0 ps; IR 0.396%
engine_signoff_03,tlstx_engine,final,17.6,0.0,12.0,0,0,14336.8,6e3a85c,sign-off PASS on the GDS with cleared dates; IR 0.396% VDD and 0.392% VSS
top_place_01,tlstx_top,place,-513.2,-102879.1,25.4,,,12021.7,03f8b21,floorplan as committed; stages placed away from their engines and 5535 cells in the east gap
top_place_02,tlstx_top,place,-7067.1,-6203446.4,26.6,,,18682.8,03f8b21,stage regions with the east gap open; 24378 cells pushed into the gap
top_place_03,tlstx_top,place,-1618.6,-419369.5,25.2,,,13900.2,03f8b21,stage and gap regions kept through repair; repair buffers held in the strips
top_place_04,tlstx_top,place,-250.7,-71108.3,23.6,,,12648.7,03f8b21,regions for global placement only; SLVT 22.2%; rd intake and error_events left
top_place_05,tlstx_top,place,,,,,,,03f8b21,combiner region in the band; routing estimate 6.8 times target; stopped in repair
top_place_06,tlstx_top,place,-193.4,-55138.8,25.1,,,12888.0,ebff530,rd port stage; error stages; FIFO pipes; staged BIST compare; 94448 cells; SLVT 22.8%
top_place_07,tlstx_top,place,-144.7,-35847.6,21.9,,,13097.5,ebff530,rd stage held at the strip's north end during global placement; 97395 cells; SLVT 24.2%
top_place_08,tlstx_top,place,-298.0,-142582.2,23.1,,,14685.7,26d9716,second ctx and rd stages; RAM rows of placement 07; combiner at the south end
top_place_09,tlstx_top,place,-113.7,-25991.0,24.3,,,14515.3,26d9716,session north; two power tables north; eight south of the band
top_route_09,tlstx_top,grt,-193.2,-125255.0,12.3,21% of die over,,14897.3,26d9716,clock tree then global routing failed on the logic between the southern rows and the edge
top_place_11,tlstx_top,place,-177.4,-22248.9,25.3,,,14033.5,26d9716,southern rows at the south edge; multiplier region round the keep-out
top_route_11,tlstx_top,grt,-279.3,-76391.5,-61.2,20% of die over,,13965.8,26d9716,global routing failed beside the keep-out
top_place_12,tlstx_top,place,-97.6,-1816.4,22.0,,,13815.2,927c558,multiplier region between the southern rows and the keep-out
top_route_12,tlstx_top,route,-414.0,-367533.2,-118.1,15.6% of die over,415904,13709.7,927c558,global route with congestion allowed; detailed route stopped with unrouted nets; slack at global route
top_place_14,tlstx_top,place,-224.9,-17723.1,25.0,16% of die over,,13722.8,927c558,working tree without the multiplier region; global route checked on the placement only
top_place_15,tlstx_top,place,-13.7,-24.8,24.0,7% of die over,,13045.0,538c4c0,three RAM lanes from both edges and a corridor beside the engines; 93533 cells; SLVT 12.1%
top_route_15,tlstx_top,route,-429.0,-358077.5,-170.0,7% of die over,10158,13198.5,4d3dc72,clock tree -111.3 ps and hold +8.6/-3.6 ps; slack at global route; detailed route rested after five rounds; GDS written
top_signoff_15,tlstx_top,final,-255.6,,-51.9,,11722,13198.5,4d3dc72,whole sign-off on the routed top; slack clocks electrical routing lvs ir fail; IR 4.37% VDD 3.99% VSS
engine_signoff_04,tlstx_engine,final,,,,,,,20061e0,stopped during DRC for time; lock design size structure placement crossings equiv lvs grid rtl electrical parasitics corners slack power macros routing bench ir coverage passed
engine_signoff_05,tlstx_engine,final,17.6,0,12.0,,0,14336.8,552187d,whole sign-off passed on the GDS of engine_signoff_03; the top's levels check passes on it
top_place_16,tlstx_top,global route,-125.2,-1744.7,24.8,15% of die over,,13359.1,1301e03,lane 0 freed beside the keep-out; test_mode free in synthesis too (53694 cells); M8/M9 1.4 um every 5 um; tree -156.5 ps
top_place_17,tlstx_top,global route,-126.9,-12999.6,22.9,12% of die over,,13275.3,1301e03,lanes of run 15 and the netlist of run 15; tree -186.5 ps
top_place_18,tlstx_top,global route,-68.3,,22.7,16% of die over,,,1301e03,run 17 with the lanes of run 16
top_route_19,tlstx_top,route,-1.6,-1.9,26.9,6% of die over,380,,1301e03,stages boxed beside their engine pins; tree -92.1 ps; extraction refused 99 faults
top_place_20,tlstx_top,global route,-110.5,-366.2,25.4,9% of die over,,,1301e03,run 19 with M5 every 2.7 um and M7 every 5.4 um; tree -135.0 ps
top_place_21,tlstx_top,global route,-91.8,-667.4,24.2,9% of die over,,,1301e03,run 19 with M5 every 2.7 um beside the keep-out and M7 every 5.4 um; tree -130.2 ps
top_route_22,tlstx_top,final,-295.5,-244623.0,-40.9,6% of die over,18,,303fa6f,placement -94.4 ps; tree -154.4 ps; 18 router faults between abutting engine abstracts; 16550 hold buffers on the extracted top; figures at SS after the repair
top_place_23,tlstx_top,clock tree,-256.6,-110720.1,-27.2,,,14541.1,303fa6f,tree wires capped at 60 um and long clock nets buffered after the tree; engine clock pins 346 to 550 ps; 22357 hold buffers; stopped
top_signoff_22,tlstx_top,final,-285.5,,4.7,,0,14171.1,7d6c8af,sign-off without DRC on run 22: routing and LVS pass; slack clocks electrical ir open; IR 2.45% VDD 2.30% VSS; port skew 232.4 ps
top_place_25,tlstx_top,global route,,,,6% of die over,,,7d6c8af,clock tree of run 22's placement with -distance_between_buffers 60; not kept by the tree (CTS-0945); skew 416.8 ps by the tree's own count
top_route_26,tlstx_top,final,-226.2,-218822.8,18.4,6% of die over,18,14257.7,f2e6940,run 22 with M5 every 2.7 um within 80 um of the keep-out; placement -100.5 ps; tree -133.9 ps; 15306 hold buffers on the extracted top; figures at SS after the repair
top_signoff_26,tlstx_top,final,-213.8,,0.2,,0,14257.7,f2e6940,sign-off without DRC on run 26: routing and LVS pass; slack clocks electrical ir open; IR 2.37% VDD 2.24% VSS; port skew 135.4 ps; flat -218.5 ps SS -0.6 ps FF
top_drc_22,tlstx_top,final,,,,,137,,7d6c8af,DRC alone on run 22: 343 of 1711 windows; only M4.W.3 open with 137 markers inside engine copies
top_drc_26,tlstx_top,final,,,,,137,,f2e6940,DRC alone on run 26: 343 of 1711 windows; only M4.W.3 open with the 137 markers of run 22 inside engine copies
engine_drc_seed2,tlstx_engine,final,,,,,0,,6eb8dd0,DRC alone with --seed 2 on 60 other windows: passes; the FIFO grid vias' M4.W.3 markers lie in windows neither seed drew
top_route_27,tlstx_top,final,-152.5,-104270.3,14.5,3% of die over,18,12925.1,2d7f6ec,engine with 0.120 um grid via pads; placement -50.6 ps; tree -95.3 ps; 4132 hold buffers; register clocks 711 to 845 ps at SS
top_quick_27,tlstx_top,final,-154.8,,,,,,2d7f6ec,sign-off slack and electrical on run 27: electrical passes; output setup -66.3 ps; worst scan_in[8] to engine 0; clocks stopped unfinished
top_eco_27a,tlstx_top,final,-175.1,,-1.1,,,,72c3aab,clock_balance.tcl in two passes on run 27's routed top: one buffer before the north half (78.8 ps); not taken
top_trial_26,tlstx_top,global route,-369.5,,-119.4,,,,ffef76a,clock tree trials on run 26: length bound and tree repair change nothing; tree without its rules -405.1 ps; routed-timing repair -667.8 ps (runs/top_route_27.rst)
top_route_28,tlstx_top,final,-222.4,-83200.5,21.7,4% of die over,18,13509.0,1675186,engine of commit 63e92fd; placement -225.6 ps (error counter wire); tree -269.9 ps; two repair rounds with 9556 hold buffers; register clocks 610 to 795 ps at SS
top_route_29,tlstx_top,global route,-623.8,,-415.5,,,,,engine with 0.120 um pin strips drawn after routing (a variant not kept); views differ from run 27's by 0.07 fF of pin load; stopped at global route
engine_signoff_06,tlstx_engine,final,18.0,0,8.1,,0,14410.2,63e92fd,whole sign-off passed on the engine with its macros' M4 supply pins drawn as grid metal; IR 0.41%; five mutant survivors in the draw
top_signoff_28,tlstx_top,final,-188.4,,2.7,,62,13509,804cf64,whole sign-off with record: SIGNOFF FAIL (drc) and open ir slack clocks; port skew 84.7 ps; IR 2.25% VDD 2.28% VSS; power 539.3 mW; flat -217.7 ps SS -3.0 ps FF
top_drc_28,tlstx_top,final,,,,,62,,804cf64,DRC alone with 8 jobs on 343 of 1711 windows: M4.W.3 gone; M4.S.2 62 markers where the park RAMs' drawn supply pins meet the signal wires on their pins
top_route_30,tlstx_top,detailed route,-708.5,-811092.4,-309.5,36382 tracks over,1187,,f0d2728,engine strips cut back in its grid step (new engine routing and views); top synthesis 55887 cells; M7 engine straps in the grid step; routing left 1187 violations and unrouted nets
top_route_31,tlstx_top,final,-168.0,-170727.6,-57.7,21279 tracks over,18,13651.4,2e11e81,strips cut back after the engine's fill (top netlist as run 28); M7 engine straps in the grid step moved placement; FF hold -57.7 ps at engine 3's ports; a fast-corner pass gave hold +4.7 ps and setup -332.8 ps
top_route_32,tlstx_top,final,-239.7,-103994.5,5.1,18505 tracks over,18,13558.4,79bce6b,run 28 reproduced through routing; repair in two corners then FF alone (478 buffers); M7 engine straps after routing (4 straps; 784 vias)
engine_signoff_08,tlstx_engine,final,18.0,0,8.2,,0,14410.2,2e11e81,whole sign-off passed; park RAM strips cut back to 40 nm after the fill (134 of 512); routing as commit 63e92fd; IR 0.41% VDD 0.49% VSS
top_signoff_32,tlstx_top,final,-219.2,,5.5,,0,13558.4,9554524,whole sign-off with record: SIGNOFF OPEN (ir slack clocks); DRC passes on 343 of 1711 windows; port skew 84.7 ps; IR 2.19% VDD 1.97% VSS (engine pins 1.32 to 1.56%); power 539.4 mW; flat -224.3 ps SS +3.2 ps FF
top_route_33,tlstx_top,final,-264.9,-182528.8,-0.8,21775 tracks over,18,13258.6,16f9a97,denser grid west of the keep-out (west_grid.tcl: second M5 pair in the west edge rows; M7 at half spacing to the keep-out's east edge; 9 M7 straps over 3 RAMs); placement -83.0 ps; tree reaches engines 90 ps later; repair reroutes shorted nets (one M2 short at the keep-out's corner cleared on the third call)
top_signoff_33,tlstx_top,final,-215.5,,5.6,,0,13258.6,52a55cd,whole sign-off with record: SIGNOFF FAIL (ir; open slack clocks); IR 2.03% VDD 2.09% VSS at two clock buffers beside the keep-out and lane 1 after its row had been taken off; DRC passes on 343 of 1711 windows; port skew 127.8 ps from 4 of 473 registers; TT setup -35.0 ps; output setup -44.0 ps; power 538.9 mW
top_route_34a,tlstx_top,eco,-207.5,,4.5,23657 tracks over,,,8ffe4bf,M8 and M9 straps into the monitor hole; 30 tree branch buffers moved off channels and the keep-out zone; placement -113.2 ps; routed -224.8 ps; 394 of 473 port registers more than 20 ps late after the moves; fast-corner pass padded 1154 hold buffers at +4.5 ps hold and the router did not settle; stopped
top_route_34b,tlstx_top,eco,-307.8,,-65.8,23105 tracks over,1557,,2d98ea2,moves and the tree evened out with 14 chains on placement estimates; routed 453 of 473 port registers more than 20 ps early; 453 chains left 1557 router faults and extraction refused; repair stopped
top_route_34d,tlstx_top,eco,-220.5,,-57.8,23695 tracks over,,,cbef271,hole fit and capped chains without moves; short at the keep-out corner cleared with 192 nets within 3 um; 8 chains; router calls 6 to 10 minutes; still in the first repair round after 48 minutes; stopped; hole fit set off
top_route_35,tlstx_top,eco,-258.1,,-30.4,21775 tracks over,573,,4cdf88f,run 33's placement tree and routing with chains before the four error stages (port registers then -24.8 to +34.8 ps around the mean in late SS arrivals); shorts after the first repair round outlasted reroutes of 2 210 614 and 2343 nets; extraction refused; repair stopped; chains taken out
top_route_36a,tlstx_top,eco,-212.3,,-50.8,,,,6abbb7b,run 33's placement with engine and error-stage clock chains at the tree step sized from top_signoff_33; tree step -172.1 ps; three reroutes left shorts at the keep-out's south-east corner and the 6 um neighbourhood (828 nets) cleared them; routed -233.5 ps; the repair chased scan_out (still timed by the flow) and stopped
top_route_36b,tlstx_top,eco,-149.1,,0.7,,,,6abbb7b,scan port setup left out in the flow too and cells 1 um from the keep-out; placement 92635 cells -53.9 ps; tree 105 ps faster on estimates; routed -234.1 ps with no short at the keep-out; first repair round -149.1 ps; stopped to size the chains from its routed arrivals
top_route_36c,tlstx_top,route,-172.6,-87390.0,-59.9,30076 tracks over,18,,45ede21,chains from 36b's stage report (CLOCK_OFFSETS); the same tree put the registers' mean at 742.0 ps against 818.7 ps on 36b and left the error stages 91 ps after their target
top_route_36d,tlstx_top,final,-138.4,-93113.1,5.2,30076 tracks over,18,13205.7,b3ed83c,36c's routing with the chains set again from the extracted arrivals (21 buffers in or out); shorts after the first repair round cleared with the 10 um neighbourhood (5155 nets); repair -87.7 ps and +0.8 ps; engines' clock pins 409 to 421 ps against 413.3 ps; register clocks 705 to 831 ps at SS
top_signoff_36,tlstx_top,final,-124.4,,1.6,,0,13205.7,b3ed83c,whole sign-off with record: SIGNOFF FAIL (crossings: 64 engine scan inputs unlisted, now listed; electrical: one pin 357.6 ps slew) and open ir slack clocks; TT setup +45.1 ps; output setup +36.0 ps; port skew 34.1 ps SS 41.0 TT 43.4 FF; IR 1.82% VDD 1.93% VSS; DRC and LVS pass; power 538.4 mW; flat -124.3 ps SS +1.5 ps FF hold
engine_route_09,tlstx_engine,final,20.2,0,9.9,,0,14519.8,6ad99ec,mended park buffer (age-ordered release and entries freed as their segments leave); 91557 cells; hold +14.9 ps SS
engine_signoff_09,tlstx_engine,final,18.9,0,11.5,,0,14525,6ad99ec,whole sign-off passed; power over the workload's full-rate window 2424 to 6491 ns: 104 mW; IR 0.476% VDD 0.451% VSS
top_route_37a,tlstx_top,eco,-397.3,,0.9,,,,8bc01a1,mended RTL (55111 synthesized cells); routed -209.6 ps; repair rounds -162.3 ps; repair_design as slew pass rebuffered 1760 long wires and took setup to -397.3 ps; root clock slew 512 ps routed
top_route_37b,tlstx_top,final,-310.9,-207136.2,5.5,,,13634.5,6afacae,slew misses mended by a buffer after each driver (as landed in 6afacae but with no repair_clock_nets and the fast pass at a margin of 0); repair -162.5 ps; the FF-only pass padded 644 narrow ends with 1683 hold buffers and took SS to -310.9 ps
top_route_37c,tlstx_top,final,-139.3,-85769.3,-0.3,19442 tracks over,18,12952.8,6afacae,repair_clock_nets after the tree (root slew gone); routed -165.1 ps; repair -88.8 ps; FF pass with a margin just under 0 left three ends at -0.1 to -0.3 ps
top_route_37d,tlstx_top,final,-100.0,-83473.3,-0.1,19442 tracks over,18,12950.5,6afacae,37c's routed repair with the FF pass on missed ends only (aimed 1.5 ps past hold); no slew miss; placement -96.6 ps in the clk group
top_signoff_37,tlstx_top,final,-116.0,,6.2,,0,12951,6afacae,whole sign-off with record on run 37d: SIGNOFF FAIL on four stale pending rows (electrical slew, port skew, drop on VSS now pass), the crossings of the resets' test bypass (listed after) and levels (the engine run had not ended); only setup at SS open (-116.0 ps); TT +22.3 ps; hold +10.0 SS +6.2 FF; port skew 23.2 ps SS
top_recheck_37,tlstx_top,final,,,,,,,6afacae,levels crossings power ir clocks electrical alone on run 37d after engine_signoff_09 and without the stale pending rows: all pass; power 564.1 mW over the full-rate window; IR 1.82% VDD 1.77% VSS
top_route_38a,tlstx_top,route,-177.1,,-19.5,22497 tracks over,68,,cdf2185,per-slot identity table (57617 synthesized cells) with 37d's flow; placed clk group -0.8 ps; 68 router violations (40 shorts on M6 over the pin edge of u_key_power.g_power[6] beside a lane-0 gap packed to 49% with 494 hold buffers); extraction refused the layout so no repair
top_route_38b,tlstx_top,grt,-294.2,,-84.3,59386 tracks over,,,cdf2185,hard placement blockage over that lane-0 gap; the logic moved into the RAM gaps of lanes 1 and 2; stopped before detailed routing
top_route_38d,tlstx_top,route,,,,,61,,cdf2185,38a's placement with global-route capacity on M5 and M6 halved over the gap; hot spot moved 1 um; not kept
top_route_38e,tlstx_top,final,-82.6,-98109.1,3.1,17456 tracks over,18,13153.9,fd48c03,partial blockage (cells up to 40%) over the gap (15.6% used); routed -177.1 ps; repair -82.5 ps; hold +13.7 SS +3.1 FF; placed clk group +1.3 ps
engine_signoff_10,tlstx_engine,final,18.9,0,11.5,,0,14525,761a1a8,whole sign-off of engine run 09 with the bench of 761a1a8 (open_wait after rekey): SIGNOFF PASS; 104 mW; IR 0.476% VDD 0.451% VSS
top_signoff_38,tlstx_top,final,-97.6,,2.9,,0,13154,fd48c03,whole sign-off on run 38e: SIGNOFF OPEN 28 passed; open slack (setup -97.6 ps at SS; TT +25.3 ps; FF +76.7 ps); hold +13.7 SS +2.9 FF; power 564.4 mW; IR 1.89% VDD 1.57% VSS; DRC 343 windows pass
top_clocks_38,tlstx_top,final,,,,,,,fd48c03,clocks and electrical alone with -v on run 38e to read the passed figures: port-register skew 33.0 ps SS 28.5 ps TT 25.0 ps FF (at most 33.9); worst slew 264.9 ps SS (at most 320)
