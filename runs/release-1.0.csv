figure,value,source
"verdict, fec_core",SIGNOFF PASS,record 013 (Sign-off)
"setup, fec_core, slow (ns)",+0.088,runs/signoff.csv at commit 39c1139
"hold, fec_core, worst corner (ns)",+0.028,runs/signoff.csv at commit 39c1139
"port skew, fec_core (ns)",0.435,record 013 (Sign-off)
"clock slew, fec_core, typ (ps)",46.4,record 013 (Sign-off)
"static IR drop, fec_core (%)",0.46,record 013 (Sign-off)
"power, fec_core (mW)",43.8,runs/signoff.csv at commit 39c1139
"cells at synthesis, fec_core","38,737",runs/signoff.csv at commit 39c1139
"placed cells, fec_core",not in record 013,record 013 gives no placed count
"DRC, fec_core","PASS, 0 markers (no extra rules)",record 013 (Sign-off); README release 1.0
"delay cells, fec_core final",972,record 014 (Partition after the ECO stage)
"data buffers, fec_core final","5,181",record 014 (Partition after the ECO stage)
"verdict, fec_top",SIGNOFF PASS,record 013 (Sign-off)
"setup, fec_top, slow (ns)",+0.491,runs/signoff.csv at commit 39c1139
"hold, fec_top, worst corner (ns)",+0.110,runs/signoff.csv at commit 39c1139
"clock slew, fec_top, typ (ps)",73.6,record 013 (Sign-off)
"static IR drop, fec_top (%)",0.12,README mission checks of run 013
"power, fec_top (mW)",48.2,runs/signoff.csv at commit 39c1139
"cells at synthesis, fec_top","2,696",runs/signoff.csv at commit 39c1139
"placed cells, fec_top",not in record 013,record 013 gives no placed count
"DRC, fec_top","PASS, 0 markers, with extra rules",record 013 (Sign-off); README release 1.0
"flat setup, slow (ns)",+0.208,record 013 (Project checks)
"flat hold, fast (ns)",+0.032,record 013 (Project checks)
IR drop over both levels (%),0.5104,record 013 (Project checks)
step core-build (min),142.9,sum of the partition's stages in record 013 (Stages)
step signoff-core (min),36.4,record 013 (Stages)
step top-build (min),15.7,record 013 (Stages)
step check-power-sources (min),0.2 with check-floorplan-final,record 013 (Stages)
step check-floorplan-final (min),0.2 with check-power-sources,record 013 (Stages)
step signoff-top (min),31.5,record 013 (Stages)
step gate-scan (min),"4.6 with gate-standby, gate-bist, xreset",record 013 (Stages)
step gate-standby (min),"4.6 with gate-scan, gate-bist, xreset",record 013 (Stages)
step gate-bist (min),"4.6 with gate-scan, gate-standby, xreset",record 013 (Stages)
step xreset (min),"4.6 with gate-scan, gate-standby, gate-bist",record 013 (Stages)
step antenna-strict (min),22.4,record 013 (Stages)
step signoff-flat (min),2.0 with ir-sum,record 013 (Stages)
step ir-sum (min),2.0 with signoff-flat,record 013 (Stages)
step views (min),0.4 with views-check,record 013 (Stages)
step views-check (min),0.4 with views,record 013 (Stages)
"make signoff, start to end (min)",212,record 013 (Stages: 3 hours 32 minutes)
