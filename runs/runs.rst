Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 27 ps of setup uncertainty; hold is at the fast corner (FF) with 8 ps. Before the clock
tree the clocks are ideal. Area is the cell area without taps and fill. A dash means that the stage
did not measure the figure.

====================  ================  ========  ========  ========  ==========  =====  ========  ========================
Run                   Stage             WNS ps    TNS ps    Hold ps   Overflow    DRC    Area um2  Record
====================  ================  ========  ========  ========  ==========  =====  ========  ========================
tile trial_speed      synthesis         -30.9     -1,135    -         -           -      1,169     tile-synthesis-1
tile trial_area       synthesis         +126.0    0         -         -           -      1,139     tile-synthesis-1
tile base 1st         placement         +4.6      0         -         -           -      1,294     tile-place-1
tile base 3rd         placement         +46.2     0         -         -           -      1,615     tile-place-2
tile lvtsynth 2nd     placement         +24.4     0         -         -           -      1,641     tile-place-2
tile base 6th         placement         +35.2     0         -         -           -      1,903     tile-place-3
tile base             clock tree        +11.9     0         +11.9     -           -      2,013     tile-route-1
tile base             global route      +10.7     0         +12.1     0           -      2,015     tile-route-1
tile base             detailed route    -         -         -         -           0      2,015     tile-route-1
tile base             extracted         +32.2     0         +10.5     -           0      2,014     signoff-tile-2
top P1                placement         -201      -3,240    -         -           -      1,834     top-place-1
top P3                placement         -222      -2,114    -         -           -      1,854     top-place-1
top P7                placement         +69.4     0         -         -           -      1,861     top-place-1
top R8                placement         -14.5     -49.5     -         -           -      -         top-cts-1
top R8                clock tree        -24.6     -129.8    -134.3    -           -      -         top-cts-1
top G9                global route      -         -         -         30,745      -      -         top-cts-1
tile T1 (61.44 um)    extracted         +24.2     0         +8.6      -           -      2,024     tile-route-2
tile T3 (61.44 um)    clock tree        +14.0     0         +11.8     -           -      2,020     tile-route-2
tile T3 (61.44 um)    global route      -         -         -         0           -      -         tile-route-2
tile T3 (61.44 um)    extracted         +27.9     0         +9.0      -           0      2,024     signoff-tile-3
top P10               placement         -200.8    -966      -         -           -      -         top-place-2
top P11               placement         -113.9    -303      -         -           -      -         top-place-2
top C11               clock tree        -251.1    -         -125.6    -           -      -         top-place-2
top P12               placement         -35.1     -35       -         -           -      2,224     top-place-2
top C12               clock tree        -80.1     -1,371    -11.3     -           -      -         top-place-2
top G13               global route      -250.1    -         +5.9      0           -      -         top-place-2
top R1                detailed route    -         -         -         -           1      -         top-route-1
top R1                extracted (flow)  -142.6    -1,234    -10.5     -           1      -         top-route-1
top R1                sign-off, SS      -142.6    -993      -10.5     -           1      -         signoff-top-1
top R1                sign-off, full    -142.6    -993      -10.5     -           705    3,505     signoff-top-2
top R2                placement         +35.5     0         -         -           -      2,245     top-route-2
top R2                clock tree        +3.9      -         +4.8      -           -      -         top-route-2
top R2                global route      -36.7     -         +8.2      0           -      -         top-route-2
top R2                detailed route    -         -         -         -           0      -         top-route-2
top R2                extracted (flow)  +7.1      0         -16.1     -           0      -         top-route-2
top R2                sign-off, full    +7.1      0         -16.2     -           0      3,509     signoff-top-3
top R2 ECO            extracted (flow)  +23.6     0         -0.8      -           -      -         top-eco-1
top R2 ECO            sign-off, full    +21.0     0         +0.8      -           0      3,509     signoff-top-5
tile T3 (61.44 um)    sign-off, full    +27.9     0         +9.0      -           0      2,024     signoff-tile-4
top R3                placement         +71.6     0         -         -           -      2,246     top-route-3
top R3                clock tree        +9.9      0         +6.2      -           -      -         top-route-3
top R3                global route      -21.3     -21.3     +1.9      0           -      -         top-route-3
top R3                detailed route    -         -         -         -           0      -         top-route-3
top R3 ECO            extracted (flow)  -4.8      -4.8      -2.2      -           -      -         top-route-3
top R3 ECO            sign-off, full    -4.8      -4.8      -2.2      -           0      3,590     signoff-top-6
tile T3 (61.44 um)    release, full     +27.9     0         +9.0      -           0      2,024     signoff-tile-5
top R3 ECO2 round 1   extracted (flow)  +5.6      0         -0.9      -           0      -         top-eco-2
top R3 ECO2 round 2   extracted (flow)  +5.6      0         +2.3      -           0      -         top-eco-2
top R3 ECO2           sign-off, full    +5.7      0         +2.3      -           0      3,611     signoff-top-7
top R3 ECO3 round 2   extracted (flow)  +0.4      0         +2.5      -           0      -         top-eco-3
top R3 ECO3           extracted (flow)  +5.7      0         +2.5      -           0      -         top-eco-3
top R3 ECO3           sign-off, full    +5.7      0         +2.5      -           0      3,622     signoff-top-8
tile T3 clean build   sign-off, full    +27.9     0         +9.0      -           0      2,024     release-build-1
tile T3 clean build   release, full     +27.9     0         +9.0      -           0      2,024     release-build-2
tile T3 release 1.0   release, full     +27.9     0         +9.0      -           0      2,024     release-build-3
top R3 release 1.0    release, full     +5.7      0         +2.5      -           0      3,622     release-build-3
top R3 rebuilt        sign-off, full    +5.7      0         +2.5      -           0      3,622     tile-budgets-1
top T1 tile tree      clock tree        +9.8      -         -6.9      -           -      -         tile-clock-1
top T1 tile tree      global route      -13.4     -         -4.0      0           -      -         tile-clock-1
top T2 tile tree      clock tree        +5.3      -         +2.4      -           -      -         tile-clock-1
top T2 tile tree      global route      +4.4      -         +0.2      0           -      -         tile-clock-1
top T2 tile tree      extracted (flow)  +13.8     -         -30.7     -           -      -         tile-clock-1
top T4 repeaters      clock tree        +6.9      -         -9.9      -           -      -         tile-clock-1
top T4 repeaters      global route      -2.4      -         -2.8      0           -      -         tile-clock-1
top T4 repeaters      extracted (flow)  +3.7      -         -13.3     -           -      -         tile-clock-1
top F1 fence 50%      placement         +60.7     0         -         -           -      2,246     top-fence-1
top F1 fence 50%      global route      +10.9     -         +10.2     0           -      -         top-fence-1
top F1 fence 50%      detailed route    -         -         -         -           1,730  -         top-fence-1
top F2 fence 35%      placement         +60.4     0         -         -           -      2,247     top-fence-1
top F2 fence 35%      clock tree        +11.9     -         -3.3      -           -      -         top-fence-1
top F2 fence 35%      global route      +9.1      -         +6.7      0           -      -         top-fence-1
top F2 fence 35%      detailed route    -         -         -         -           0      -         top-fence-1
top F2 ECO            extracted (flow)  +5.5      0         +7.0      -           0      -         top-fence-1
top F2 ECO            sign-off, full    +5.5      0         +7.0      -           0      3,627     top-fence-1
tile B1 budgets        sign-off          +19.8     0         +8.4      -           0      2,050     tile-budgets-2
top B1 budgets        placement         +25.6     0         -         -           -      2,246     tile-budgets-2
top B1 budgets        clock tree        +4.6      -         -7.1      -           -      -         tile-budgets-2
top B1 budgets        global route      +0.1      -         -8.1      0           -      -         tile-budgets-2
top B1 budgets        detailed route    -         -         -         -           6      -         tile-budgets-2
top B1 ECO            extracted (flow)  +17.0     0         +5.9      -           3      -         tile-budgets-2
top C1 read fence     clock tree        +4.4      -         -6.0      -           -      -         top-fence-2
top C2 channel        global route      +10.0     -         -8.0      0           -      -         top-fence-2
top C2 channel        detailed route    -         -         -         -           2      -         top-fence-2
top C2 ECO 1          extracted (flow)  -37.0     -         +4.8      -           0      -         top-fence-3
top C2 ECO 2          extracted (flow)  +14.5     -         +5.5      -           0      -         top-fence-3
top C2 ECO 2          sign-off          +12.1     0         +5.5      -           0      -         top-fence-3
tile O1 outputs       sign-off          +29.9     0         +7.1      -           0      2,051     tile-outputs-1
tile rb closure        sign-off          +29.9     0         +7.1      -           0      2,051     closure-build-1
top rb closure        placement         +26.2     0         -         -           -      -         closure-build-1
top rb closure        clock tree        +6.6      -         -4.9      -           -      -         closure-build-1
top rb closure        global route      -16.8     -         -13.2     -           -      -         closure-build-1
top rb closure        detailed route    -         -         -         -           1      -         closure-build-1
top rb closure        extracted (flow)  +13.2     -         -1.0      -           0      -         closure-build-1
top rb closure        sign-off          +9.6      0         +2.2      -           0      3,622     closure-build-1
top rb closure        flat timing       -2.5      -         +2.2      -           -      -         closure-build-1
top rb2               global route      -16.8     -         -13.2     -           -      -         closure-build-2
top rb2               detailed route    -         -         -         -           1      -         closure-build-2
top rb2               extracted (flow)  -43.8     -         -1.5      -           0      -         closure-build-2
top rb2               sign-off          -43.8     -78.8     +2.3      -           0      3,642     closure-build-2
top rb2               flat timing       -43.8     -         +2.3      -           -      -         closure-build-2
top rb2b              ECO round 2       -25.3     -         -7.5      -           -      -         closure-build-3
top rb2b              extracted (flow)  +30.4     -         +1.1      -           0      -         closure-build-3
top rb2b              sign-off          +30.1     0         +5.1      -           0      3,639     closure-build-3
top rb3               clock tree        +6.6      -         -4.9      -           -      -         closure-build-3
top rb3               global route      -4.8      -         -13.2     -           -      -         closure-build-3
top rb3               detailed route    -         -         -         -           0      -         closure-build-3
top rb3               ECO round 1       -20.3     -         -17.3     -           -      -         closure-build-3
top rb3               ECO round 2       -162.2    -         -5.1      -           -      -         closure-build-3
top rb5               clock tree        +6.6      -         -4.9      -           -      -         closure-build-4
top rb5               global route      -4.8      -         -13.2     -           -      -         closure-build-4
top rb5               detailed route    -         -         -         -           0      -         closure-build-4
top rb5               ECO round 1       -20.3     -         -17.3     -           -      -         closure-build-4
top rb5               ECO round 2       -13.4     -         -2.6      -           -      -         closure-build-4
top rb5               extracted (flow)  +9.9      -         +2.6      -           0      -         closure-build-4
top rb5               sign-off          +6.8      0         +2.6      -           0      3,619     closure-build-4
====================  ================  ========  ========  ========  ==========  =====  ========  ========================

The bench and mutant runs are in function-1 to function-3, the lane count in lanes-1, the tile's
view against the flat netlist in view-correlation-1, the bench on the final netlists in
bench-final-1 and bench-final-2, and the project's checks on the ECO's database (flat timing, the
view against it, the budgets, the bench and the scan shift) in eco-checks-1 and eco-checks-2. The
row top R3 ECO3 round 2 is the flow's final report with the constraints written at the clock tree;
the row after it reads them again after extraction (runs/top-eco-3.rst). signoff-top-9, in
signoff-top-8's record, gave SIGNOFF PASS on the same database with the same figures. The rows
release 1.0 come from the clean build of release 1.0 (commit 7cbd085), with the release bars at
both levels, and the clock estimates before detailed routing are examined in clock-diagnosis-1.
The row top R3 rebuilt is a build of commit 859c13f in an empty cache, whose sign-off and checks
equal release-build-3's; tile-budgets-1 measures on it why the tile budgets are missed. The rows
T1, T2 and T4 give the tiles a clock tree of their own (tile-clock-1); the extracted rows are the
ECO's view before its changes, and the runs went no further. The flow was set back to R3's. The rows F1
and F2 fence the sequencer and the result FIFO (top-fence-1): F1, with the FIFO's corner at 50%,
was stopped in detailed routing, and F2, at 35%, is the flow of commit 085fab8 through sign-off. The
rows B1 set the tile's budgets as windows and time the tiles in the top's flow through budget
views (tile-budgets-2); up to the ECO their slack is against the budgets, and the ECO's row is the
final report through the tile's own views. Its sign-off failed on routing (3 markers) and slew. The
row O1 places the tile's output port buffers at their pins (tile-outputs-1). Its sign-off failed
only on the rebuilt check, because the committed views are still B1's. The rows C2 ECO finish C2's
ECO with every signal net routed again (top-fence-3): ECO 1 put slew buffers at far groups only, ECO 2
also at the driver. ECO 2's sign-off failed on one pin's slew (333 ps). The rows rb closure are the build of both levels
from an empty cache with the corrected views and the ECO of commit b6f2280 (closure-build-1); up to
the ECO the top's slack is against the budget views. The rows rb2 are the ECO of commit
a9a254a on the routed top of a rebuild of commit 29c5eb9 (closure-build-2); its sign-off failed
setup on hop 15, after round 2's slew buffers. The rows rb2b are the ECO of commit 9d8a193 on the same routed
top, and the rows rb3 the top of commits 19ab10a and ebf9ede from its placement (closure-build-3);
the ECO rows give the figures before each round, against the budget views. The rows rb5 are a clean build of
commit 4d25436 up to the ECO, and the ECO of commit bba54d7 and the stages after it in the same
cache (closure-build-4).
