run,commit,stage,num_streams,synth_cells,design_area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,record
first-synthesis,working tree before ce92f0f,placement (repair_design only),8,76727,,-2.238,-4069.6,,,,abc-script.rst
abc-script,b9bed87,placement (repair_timing skipped),8,,24391 (60%),-0.557,-346.4,-0.005,,,age-origin.rst
age-origin,661ea20,placement (repair_timing skipped),6,74678,23413 (59%),-0.596,-1272.0,0.001,,,stream-lookup.rst
stream-lookup,81e9726,placement with repair,6,75086,23499 (59%),-0.087,-38.1,-0.0002,0 (trial global route),,stream-lookup.rst
credit,4f8a68a,placement with repair,6,75108,23481 (59%),-0.013,-0.29,-0.0003,,,credit.rst
full-pass,4f8a68a (flow a11498b and later),global route before timing repair,6,75108,,-0.138,-133.0,,0,,full-pass.rst
routed-pass,4f8a68a (flow 393e64e),global route after hold repair,6,75108,24037 (60%),-0.149,-166.7,-0.064,0,,routed-pass.rst
routed-pass,4f8a68a (flow b84402b and later),global route with M2 0.45 and M3 0.35 adjustments,6,75108,24020 (60%),-0.252,-135.3,-0.018,0,,routed-pass.rst
freeze-pass,1ca93a2 (flow before a9549cd),global route without setup repair,6,75361,23957 (54%),-0.144,-63.0,-0.031,0,,freeze-pass.rst
freeze-pass,1ca93a2 (flow a9549cd),global route with setup repair,6,75361,23977 (54%),-0.034,-0.057,-0.031,0,,freeze-pass.rst
freeze-pass,1ca93a2 (flow a9549cd),detailed route after iteration 1 of 64,6,75361,,,,,,7593,freeze-pass.rst
freeze-pass,1ca93a2 (flow 8cde95f),detailed route; signoff run before the ECO (func setup SS; hold worst mode FF),6,75361,23977 (54%),-0.061,-2.314,-0.041,0,0 (router),freeze-pass.rst
freeze-pass,1ca93a2 (flow f7467c6),ECO on the routed database before its reroute (func setup with removal off; hold left at ports),6,75361,,-0.020,-0.105,,,killed (out of memory),freeze-pass.rst
eco-pass,1ca93a2 (flow 27fc5c4),metal-free ECO on the routed database; make signoff (setup worst mode mbist SS; func met; hold worst mode FF),6,75361,23977 (54%),-0.026,-0.073,-0.041,0,0 (router); signoff drc and routing pass,eco-pass.rst
clean-pass,1ca93a2 (flow fa3c4d9),clean rebuild; make signoff (setup met in every mode; hold worst mode FF),6,75352,24060 (55%),0.006,0,-0.018,0,0 (router); signoff drc and routing pass,clean-pass.rst
closure-pass,1ca93a2 (flow fdee34d),clean rebuild; make signoff (hold met in every mode; setup worst mode mbist SS on test-point flops; func met),6,75361,24057 (55%),-0.393,-1.227,0.001,0,0 (router); signoff drc and routing pass,closure-pass.rst
release-1.0,cbedea7 (RTL 1ca93a2),fresh clone; make signoff SIGNOFF PASS (setup and hold met in every mode and corner),6,75361,24057 (55%),0.006,0,0.001,0,0 (router); signoff drc and routing pass,release-1.0.rst
handoff-models,fb75d6a (database of release-1.0),make handoff on the release database (views only; abstract, timing model and TAP checks pass; model within 0.3 ps on 2,441 port arcs at SS and FF),6,,,,,,,,handoff-models.rst
release-bars,1385971 (flow as cbedea7; RTL 1ca93a2),fresh clone; make signoff --release SIGNOFF PASS (30 checks; record within 2% of release-1.0); make handoff passes,6,75361,24057 (55%),0.006,0,0.001,0,0 (router); signoff drc and routing pass,release-bars.rst
eco1,9756c4e (flow as cbedea7; RTL 1ca93a2),ECO 1 on the rebuilt release database: SE pins timed in shift; 10 cells and 14 nets rerouted; every SE pin met at SS and FF; signoff --only runs: frozen placement lvs grid macros slack electrical drc pass; routing fails on 2 M3 corner-spacing markers,6,75361,,0.0057 (final stage report; func SS),0,0.0044 (final stage report; func FF),0,2 (signoff routing: M3 corner spacing),eco1.rst
eco1-signoff,a4727e3 (release stages) and 77173cc (ECO and sign-off); flow as cbedea7; RTL 1ca93a2,fresh clone; release database and ECO 1 byte for byte as eco1; ECO sign-off --record by hand: 25 checks passed by 08:16 with timing audits running; own checks; margins; eco1-handoff pass; one process killed for memory,6,75361,24058 (55%),0.0057 (final stage report; func SS),0,0.0044 (final stage report; func FF),0,0 (signoff routing),eco1-signoff.rst
repair-pass,b4b709c,new layout of the mended RTL; make gds then make signoff without a verdict (audits running at the landing); slack fails setup func/mbist/tap SS and hold shift/capture on one SI endpoint; clock skew 95.9 ps over 80,6,76303,24064 (55%),-0.0355,-0.3194,-0.0118,0,0 (router); signoff drc and routing pass,repair-pass.rst
close-pass,e9bcc67 (flow; sign-off at 592178e),ECO stage redone on the repair pass routed database (clock window from both ends; macro clocks later; hold buffers on setup paths faster; swaps to other kinds undone; scan hold by mode); make signoff: 29 checks pass with slack; FAIL on record alone (the recorded figures are from release 1.0); own checks and make handoff pass,6,76303,24064 (55%),0.00096,0,0.0036,0,0 (signoff drc and routing),close-pass.rst
pick-pass,a5a1426,new layout of the RTL with the return write issue change; second try (design repair slew margin 30%) routed clean; make signoff stopped after every check but the four audits: slack 117 of 117 and drc lvs gatesim ir pass; electrical fails on slew (one net of 43 loads at 0.3241 ns SS and 0.335 ns FF against 0.32); own checks pass (skew 66.1 ps),6,76206,24288 (55%),0.0036,0,0.0048,0,0 (signoff drc and routing),pick-pass.rst
pick-pass-slew,3a33fd6 (run at 19f9368),slew stage on the routed database from synthesis: round 1 cleared the 43-load net (6 pins to 0) but routing only the changed nets stopped on DRT-1231; every net routed again each round; round 2 one new pin (326.4 ps) and round 3 eight pins 0.3 to 0.7 ps over the limit; not converged; no ECO or sign-off,6,76206,,-0.0854 (before the ECO),,0.0055,0,0 (router),pick-pass.rst
margin-pass,172ccab (sign-off at d2d14d3),new layout of the current RTL from synthesis with the design repair 50% under the slew limit in two passes; slew stage found nothing; make signoff --record: SIGNOFF PASS (29 checks); own checks and make handoff pass,6,76206,24529 (56%),0.001707,0,0.004805,0,0 (signoff drc and routing),margin-pass.rst
