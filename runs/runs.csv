run,level,netlist,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,record
place-unrepaired,iex_channel,RTL fc812ba,3_place,-1.172,-29.13,-0.674,,,561664,placement-repair.rst
place-unrepaired,filbert_iex,RTL fc812ba,3_place,-0.479,-13.60,-0.775,,,689055,placement-repair.rst
place-repaired,iex_channel,RTL fc812ba,3_place,-0.008,-0.01,-0.673,,,557356,placement-repair.rst
place-repaired,filbert_iex,RTL fc812ba,3_place,0.111,0.00,-0.760,,,685515,placement-repair.rst
synth-area,iex_channel,RTL fc812ba,3_place,0.017,0.00,-0.717,,,557409,synthesis-settings.rst
synth-area,filbert_iex,RTL fc812ba,3_place,0.199,0.00,-0.767,,,682742,synthesis-settings.rst
synth-high,iex_channel,RTL fc812ba,3_place,-0.026,-0.03,-0.598,,,555513,synthesis-settings.rst
synth-high,filbert_iex,RTL fc812ba,3_place,0.272,0.00,-0.772,,,686048,synthesis-settings.rst
synth-high-area,iex_channel,RTL fc812ba,3_place,0.014,0.00,-0.696,,,552191,synthesis-settings.rst
synth-high-area,filbert_iex,RTL fc812ba,3_place,0.135,0.00,-0.761,,,682686,synthesis-settings.rst
area-before,iex_channel,RTL 0c04129,synth,-0.12,,,,,515679,area-reduction.rst
area-before,filbert_iex,RTL 0c04129,synth,0.007,,,,,638328,area-reduction.rst
area-after,iex_channel,RTL 0c04129 with area changes,synth,-0.13,,,,,510541,area-reduction.rst
area-after,filbert_iex,RTL 0c04129 with area changes,synth,0.02,,,,,632959,area-reduction.rst
sram-advance-first,iex_channel,RTL 43f6149,4_cts,-0.094,-0.41,0.062,,,569188,clock-tree-and-global-route.rst
sram-advance-rtl,iex_channel,RTL 25ac782,4_cts,-0.255,-1.72,-0.003,,,556293,clock-tree-and-global-route.rst
grt-metal3-0.5,iex_channel,RTL 43f6149,5_1_grt,,,,4458 tracks on 1330 edges,,,clock-tree-and-global-route.rst
grt-metal3-0.3,iex_channel,RTL 25ac782,5_1_grt,-0.760,-0.8,,2194 tracks on 1268 edges,,,clock-tree-and-global-route.rst
first-route,iex_channel,RTL 893665e,6_final,-0.899,,0.041,1268 edges over adjusted capacity,0,,partition-route.rst
row-register-eco,iex_channel,RTL d6e5549 without scan,6_final,0.094,0.00,0.066,,0,,partition-route.rst
scan-whole-signoff,iex_channel,RTL caa0cf1,sign-off,-0.156,,0.109,,0,643216,partition-route.rst
scan-slew-bound,iex_channel,RTL caa0cf1,sign-off,-0.055,,0.112,,0,,partition-route.rst
row-select-copies,iex_channel,RTL a951a4d,sign-off,0.046,,0.103,,0,656562,partition-route.rst
last-route,filbert_iex,RTL a951a4d,6_final,-2.014,-93.25,0.051,5401 edges over adjusted capacity at global route,0,877255,top-route.rst
session-first-route,filbert_iex,RTL a951a4d,6_final,-0.730,-54.96,0.051,,0,918141,top-clock-alignment.rst
chains-and-effort,filbert_iex,RTL a951a4d,6_final,-0.138,-1.17,0.054,28 gcell edges over capacity at global route,0,941481,top-clock-alignment.rst
partition-signoff,iex_channel,RTL a951a4d,sign-off,0.261,,0.112,,0,654841,partition-signoff.rst
align-ahead-of-tree,filbert_iex,RTL a951a4d,route ECO,0.039,0.00,-0.222,100 gcell edges over capacity at global route,2854,,top-clock-alignment.rst
last-route,filbert_iex,RTL a951a4d,route ECO,0.175,0.00,-0.611,54 gcell edges over capacity at global route,1818,,top-clock-alignment.rst
fifo-rows-at-edges,filbert_iex,RTL a951a4d,6_final,0.072,0.00,0.092,"global routing excess 2,828, worst 114%",0,918914,top-floorplan.rst
align-again,filbert_iex,RTL a951a4d,5_1_grt,0.329,,,"global routing excess 3,218, worst 116%",,,top-floorplan.rst
eco-margin,filbert_iex,RTL a951a4d,sign-off,0.112,,0.104,"global routing excess 2,828, worst 114%",0,919814,top-floorplan.rst
hold-margin-antenna,filbert_iex,RTL a951a4d,sign-off,0.102,,0.073,"global routing excess 2,828, worst 114%",0,899433,top-hold-antenna.rst
signing-top,filbert_iex,RTL a951a4d,sign-off,0.102,,0.073,"global routing excess 2,828, worst 114%",0,899433,top-signoff.rst
signing-channel,iex_channel,RTL a951a4d,sign-off,0.261,,0.112,,0,654841,partition-signoff.rst
advance-trial-a,iex_channel,RTL a951a4d,6_final,0.058,0.00,0.074,,0,645349,sram-clock-advance.rst
advance-trial-b,iex_channel,RTL a951a4d,6_final,0.057,0.00,0.071,,0,644673,sram-clock-advance.rst
advance-trial-c,iex_channel,RTL a951a4d,6_final,0.024,0.00,0.091,,0,644415,sram-clock-advance.rst
advance-trial-d,iex_channel,RTL a951a4d,6_final,0.056,0.00,0.051,,0,637537,sram-clock-advance.rst
advance-trial-e,iex_channel,RTL a951a4d,6_final,0.054,0.00,0.053,,0,646258,sram-clock-advance.rst
advance-on-main,iex_channel,RTL a951a4d,6_final,0.054,0.00,0.053,,0,646226,partition-signoff.rst
signing-partition-advance,iex_channel,RTL a951a4d,sign-off,0.121,,0.055,,0,646230,partition-signoff.rst
taps-400,filbert_iex,RTL a951a4d,route ECO,-0.087,-0.83,0.002,,0,,top-partition-taps.rst
taps-1000,filbert_iex,RTL a951a4d,route ECO,-0.553,-27.97,0.013,,0,,top-partition-taps.rst
taps-400-aim-0.3,filbert_iex,RTL a951a4d,route ECO,-0.202,-2.07,0.011,,,,top-partition-taps.rst
taps-1000-aim-0.3,filbert_iex,RTL a951a4d,6_final,0.136,0.00,0.009,,0,903502,top-partition-taps.rst
hold-margin-0.05,filbert_iex,RTL a951a4d,6_final,0.154,0.00,0.007,,0,899538,top-partition-taps.rst
hold-margin-0,filbert_iex,RTL a951a4d,6_final,0.172,0.00,0.003,,0,888934,top-partition-taps.rst
keep-cones,filbert_iex,RTL a951a4d,6_final,0.217,0.00,0.010,,0,904986,top-partition-taps.rst
flat-timing,filbert_iex+iex_channel,RTL a951a4d,6_final,0.054,0.00,0.022,,,,flat-timing.rst
hold-trim,filbert_iex,RTL a951a4d,6_final,0.216,0.00,-0.000,,0,898353,top-hold-trim.rst
queue-reserve-seven-chains,iex_channel,RTL first loop repair (not kept),6_final,-0.302,-0.53,-0.186,,0,669465,repairs-relayout.rst
queue-reserve-seven-chains,filbert_iex,RTL first loop repair (not kept),6_final,-1.051,-23.14,0.003,,0,935675,repairs-relayout.rst
queue-reserve-inverters,iex_channel,RTL first loop repair (not kept),6_final,-0.432,-36.25,0.034,,0,658627,repairs-relayout.rst
replay-buffer-tree,iex_channel,RTL 2d607b0,6_final,0.013,0.00,0.079,,0,643571,repairs-relayout.rst
replay-buffer-tree,filbert_iex,RTL 2d607b0,6_final,-0.019,-0.05,0.015,,0,952633,repairs-relayout.rst
replay-inverters,iex_channel,RTL 2d607b0,6_final,0.037,0.00,0.046,,0,653668,repairs-relayout.rst
replay-inverters,filbert_iex,RTL 2d607b0,6_final,0.165,0.00,0.001,,0,916617,repairs-relayout.rst
eco-margin-0.15,iex_channel,RTL 1690061,6_final,0.017,0.00,0.014,,0,652195,repairs-relayout.rst
eco-margin-0.15,filbert_iex,RTL 1690061,6_final,0.218,0.00,0.000,,0,958025,repairs-relayout.rst
input-hold-0.05,filbert_iex,draft of RTL ed09b07,6_final,0.151,0.00,0.038,,0,921294,publish-relayout.rst
publish-mend,iex_channel,RTL ed09b07,6_final,0.030,0.00,0.051,,0,652143,publish-relayout.rst
publish-mend,filbert_iex,RTL ed09b07,6_final,0.151,0.00,0.013,,0,983530,publish-relayout.rst
signoff-repairs,filbert_iex,RTL ed09b07,6_final,0.142,0.00,0.014,,0,984361,publish-relayout.rst
reset-mend,filbert_iex,RTL 48d97fa,6_final,-1.790,-6.38,0.055,,0,994362,reset-start-relayout.rst
reset-inputs-held,filbert_iex,RTL 48d97fa,6_final,0.222,0.00,0.009,,0,998492,reset-start-relayout.rst
