run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
place-1,bsx_part,place,-112.7,-23158.9,12.1,,,8529.3,,part_place.rst
place-2,bsx_part,place,-161.8,-43459.8,12.0,,,8490.1,,part_place.rst
place-3,bsx_part,place,-26.9,-4604.9,14.8,,,8260.9,66.0,part_place.rst
place-4,bsx_part,place,-34.7,-5517.7,14.8,,,8240.9,66.0,part_place.rst
cts-trial-1,bsx_part,cts,-365.8,-23973.5,-26.0,,,8353.7,,part_cts_trial.rst
cts-trial-2,bsx_part,cts,-334.9,-22665.3,-25.5,,,8313.1,,part_cts_trial.rst
place-5,bsx_part,place,23.3,0.0,15.3,,,8333.0,66.6,part_place.rst
place-6,bsx_part,place,26.3,0.0,14.8,,,8170.7,66.6,part_place.rst
top-place-1,bsx_top,place,-458.2,-118291.3,30.2,,,3655.1,,top_place.rst
top-place-2,bsx_top,place,-86.8,-11259.5,44.4,,,3656.0,,top_place.rst
top-place-3,bsx_top,place,-4.7,-4.7,44.3,,,3544.7,,top_place.rst
top-place-4,bsx_top,place,-180.2,-3038.3,15.1,,,3332.4,,top_place.rst
top-place-5,bsx_top,place,-108.9,-186.7,33.8,,,3321.6,,top_place.rst
top-place-6,bsx_top,place,26.5,0.0,47.2,,,3332.7,,top_place.rst
top-place-7,bsx_top,place,-92.0,-1136.3,47.9,,,3466.2,,top_place.rst
top-place-8,bsx_top,place,-2.3,-2.3,46.6,,,3496.4,,top_place.rst
top-place-9,bsx_top,place,-2.8,-2.8,5.1,,,3468.0,54.0,top_place.rst
top-place-10,bsx_top,place,26.6,0.0,5.2,,,3474.2,,top_place.rst
place-7,bsx_part,place,-24.4,-191.4,-15.8,,,8157.7,,scan_stitch.rst
place-8,bsx_part,place,16.1,0.0,10.3,,,8205.6,,scan_stitch.rst
place-9,bsx_part,place,16.9,0.0,10.7,,,8225.8,,scan_stitch.rst
top-place-11,bsx_top,place,-394.8,-755.4,2.1,,,3461.8,,scan_stitch.rst
top-place-12,bsx_top,place,-103.0,,4.7,,,,,scan_stitch.rst
top-place-13,bsx_top,place,53.0,0.0,15.2,,,3414.7,,scan_stitch.rst
top-place-14,bsx_top,place,35.2,0.0,2.3,,,3459.7,,scan_stitch.rst
place-10,bsx_part,place,26.8,0.0,-3.9,,,8217.4,,part_route.rst
cts-1,bsx_part,cts,-24.4,-642.9,10.1,,,8693.9,,part_cts.rst
cts-2,bsx_part,cts,-7.6,-16.5,9.2,,,8765.1,,part_cts.rst
cts-3,bsx_part,cts,-8.8,-96.2,10.4,,,8531.7,,part_cts.rst
cts-4,bsx_part,cts,-8.8,-17.2,7.7,,,8759.6,,part_cts.rst
cts-5,bsx_part,cts,-24.4,-642.9,10.1,,,8693.9,,part_cts.rst
cts-6,bsx_part,cts,-9.0,-763.3,10.9,,,8550.9,,part_cts.rst
cts-7,bsx_part,cts,2.4,0.0,10.1,,,8493.0,,part_cts.rst
cts-8,bsx_part,cts,,,,,,,,part_cts.rst
route-1,bsx_part,final,-3.6,-64.0,9.7,0,0,,,part_route.rst
place-11,bsx_part,place,15.7,0.0,-4.0,,,8205.5,,part_route.rst
route-2,bsx_part,final,-3.0,-43.1,8.5,0,0,8764.2,,part_route.rst
place-12,bsx_part,place,15.1,0.0,-3.9,,,8209.0,,part_route.rst
route-3,bsx_part,final,5.0,0.0,7.4,0,0,8722.0,68,part_route.rst
cts-9,bsx_part,cts,4.5,0.0,10.0,,,8640.6,,part_cts.rst
cts-10,bsx_part,cts,0.3,0.0,10.0,,,8617.5,,part_cts.rst
cts-11,bsx_part,cts,-6.9,-702.0,10.1,,,8590.8,,part_cts.rst
cts-12,bsx_part,cts,-5.9,-731.0,10.0,,,8579.2,,part_cts.rst
route-5,bsx_part,final,-9.1,-30.6,7.4,0,0,,,part_route.rst
route-4,bsx_part,final,-1.7,-22.4,8.5,0,0,8693.9,68,part_route.rst
place-13,bsx_part,place,17.1,0.0,-4.0,,,8220.3,,part_route.rst
route-6,bsx_part,final,3.2,0.0,9.5,0,0,8718.1,68,part_route.rst
place-14,bsx_part,place,17.2,0.0,-4.0,,,8229.4,,part_route.rst
route-7,bsx_part,final,0.3,0.0,9.0,0,0,8834.7,68,part_route.rst
place-15,bsx_part,place,16.8,0.0,15.3,,,8179.0,,part_place.rst
top-place-15,bsx_top,place,43.2,0.0,16.1,,,3485.7,,top_place.rst
verif-1,bsx_top,mutants,,,,,,,,bench_mutants.rst
verif-2,bsx_part,mutants,,,,,,,,bench_mutants.rst
verif-3,bsx_top,coverage,,,,,,,,bench_mutants.rst
verif-3,bsx_part,coverage,,,,,,,,bench_mutants.rst
verif-4,bsx_top,mutants,,,,,,,,bench_mutants.rst
verif-5,bsx_top,mutants,,,,,,,,bench_mutants.rst
verif-6,bsx_part,mutants,,,,,,,,bench_mutants.rst
verif-7,bsx_top,coverage,,,,,,,,bench_mutants.rst
verif-7,bsx_part,coverage,,,,,,,,bench_mutants.rst
verif-8,bsx_top,mutants,,,,,,,,bench_mutants.rst
top-place-16,bsx_top,place,35.8,0.0,8.8,,,3408.8,,top_cts.rst
top-place-17,bsx_top,place,14.4,0.0,10.5,,,3436.8,,top_cts.rst
top-cts-1,bsx_top,cts,15.2,0.0,10.9,,,3552.6,,top_cts.rst
top-cts-2,bsx_top,cts,30.7,0.0,9.2,,,3486.7,,top_cts.rst
top-cts-3,bsx_top,cts,-830.8,,2.7,,,,,top_cts.rst
top-cts-4,bsx_top,cts,-3.8,-3.8,-22.2,,,3547.7,,top_cts.rst
top-route-2,bsx_top,route,,,,1,0,,,top_route.rst
top-route-3,bsx_top,route,,,,0,2060,,,top_route.rst
top-route-4,bsx_top,final,70.0,,-202.8,0,0,,,top_route.rst
top-route-5,bsx_top,final,49.1,,-3.0,0,0,,,top_route.rst
top-route-6,bsx_top,final,-1009.2,,-40.4,0,0,,,top_route.rst
top-route-7,bsx_top,final,-150.3,,-65.4,0,0,,,top_route.rst
top-route-8,bsx_top,final,-121.7,,-27.1,0,0,3586.7,,top_route.rst
route-8,bsx_part,final,2.9,0.0,7.6,0,0,8831.7,68,part_route.rst
top-route-10,bsx_top,final,-190.0,,-60.7,,,,,top_route.rst
top-route-11,bsx_top,route,-380.9,,,,,,,top_route.rst
top-route-12,bsx_top,final,-125.1,,-66.5,,,,,top_route.rst
top-route-13,bsx_top,final,-263.8,,-12.8,,,,,top_route.rst
top-route-14,bsx_top,final,-131.8,,-78.7,,,,,top_route.rst
top-route-16,bsx_top,final,-153.1,,-87.9,,,,,top_route.rst
top-route-17,bsx_top,final,-273.4,,-0.7,,,,,top_route.rst
top-route-18,bsx_top,final,-8.2,,-14.4,,,,,top_route.rst
top-route-19,bsx_top,final,-28.3,,-27.7,,,,,top_route.rst
route-9,bsx_part,final,4.6,0.0,7.6,0,0,8830.6,68,part_route.rst
top-route-20,bsx_top,final,-30.4,,-3.6,0,0,,,top_route.rst
verif-9,bsx_part,mutants,,,,,,,,bench_output_slice.rst
verif-9,bsx_part,coverage,,,,,,,,bench_output_slice.rst
verif-10,bsx_top,mutants,,,,,,,,bench_output_slice.rst
verif-10,bsx_top,coverage,,,,,,,,bench_output_slice.rst
verif-11,bsx_part,mutants,,,,,,,,bench_output_slice.rst
verif-12,bsx_part,mutants,,,,,,,,bench_output_slice.rst
verif-13,bsx_part,mutants,,,,,,,,bench_output_slice.rst
top-route-21,bsx_top,final,-15.4,-15.4,-10.2,0,0,3576.6,,top_rows.rst
top-route-22,bsx_top,final,-15.3,-16.1,-6.2,0,0,3659.8,,top_rows.rst
route-10,bsx_part,final,,,,0,0,,,ready_window.rst
top-route-23,bsx_top,final,-8.4,,-8.8,0,0,,,ready_window.rst
route-11,bsx_part,final,,,,0,0,,,ready_window.rst
route-12,bsx_part,final,-4.2,-61.4,-37.1,0,0,8699.2,,ready_window.rst
top-route-24,bsx_top,final,22.8,,-9.1,0,0,,,ready_window.rst
route-13,bsx_part,final,3.2,,8.1,0,0,,,ready_window.rst
top-route-25,bsx_top,final,0.0,,-8.8,0,0,,,ready_window.rst
top-route-26,bsx_top,final,0.0,,3.4,0,0,4028.2,,ready_window.rst
top-route-27,bsx_top,final,0.0,,-0.9,0,0,3759.0,,ready_window.rst
route-14,bsx_part,final,17.2,,3.3,0,0,8635.6,68,ready_window.rst
top-route-28,bsx_top,final,0.0,,0.5,0,0,3777.6,,ready_window.rst
top-route-29,bsx_top,final,0.0,,0.5,0,0,,,top_ir.rst
top-route-30,bsx_top,final,0.0,,1.2,0,0,3847.2,,top_ir.rst
top-route-31,bsx_top,final,,,,,,,,release.rst
release-1.0,bsx_part,final,17.2,,3.3,0,0,8635.6,,release.rst
release-1.0,bsx_top,final,0.0,,1.2,0,0,3847.2,,release.rst
eco-tap-1,bsx_top_tap,final,0.0,,1.1,0,0,3868.9,,eco_tap.rst
release-1.1,bsx_top_tap,final,0.0,,1.1,0,0,3868.9,,release.rst
power-part-4,bsx_part,final,-2.7,,7.8,,,,,power_recovery.rst
power-part-6,bsx_part,final,-3.0,,,,,,,power_recovery.rst
power-part-7,bsx_part,final,-3.5,,8.6,,,,,power_recovery.rst
fold-top-1,bsx_top,final,0.0,,-11.2,,,,,power_recovery.rst
power-part-10,bsx_part,final,5.5,,6.8,,,,,power_recovery.rst
power-top-11,bsx_top,final,0.0,,-4.4,,,,,power_recovery.rst
power-top-15,bsx_top,final,0.0,,-6.0,,,,,power_recovery.rst
power-part-18,bsx_part,final,12.2,,8.7,,,,,power_recovery.rst
power-top-18,bsx_top,final,0.0,,1.7,,,,,power_recovery.rst
contention-top-1,bsx_top,final,0.0,,-24.6,,0,,,contention.rst
contention-part-1,bsx_part,final,4.4,,4.6,,0,8430.0,,contention.rst
contention-top-2,bsx_top,final,0.0,,-17.4,,0,,,contention.rst
contention-top-3,bsx_top,final,0.0,,5.2,,0,3789.8,,contention.rst
contention-part-2,bsx_part,final,14.7,,8.2,,0,,,contention.rst
contention-part-x6,bsx_part,final,9.0,,6.7,,0,,,contention.rst
contention-part-3,bsx_part,final,12.4,,6.1,,0,8438.7,,contention.rst
contention-top-4,bsx_top,final,0.0,,4.2,,0,3769.2,,contention.rst
setaside-part-1,bsx_part,final,5.5,,8.7,,0,8595.4,,set_aside.rst
setaside-part-2,bsx_part,final,,,,,,,,set_aside.rst
setaside-part-3,bsx_part,final,13.8,,0.1,,0,8543.2,,set_aside.rst
setaside-top-1,bsx_top,final,0.0,,2.4,,0,4093.4,,set_aside.rst
rowsfreed-part-1,bsx_part,final,13.8,,0.1,,0,8543.2,,rows_freed.rst
rowsfreed-top-1,bsx_top,final,0.0,,5.1,,0,3957.6,,rows_freed.rst
rowsfreed-top-2,bsx_top,final,0.0,,4.1,,0,3957.6,,rows_freed.rst
