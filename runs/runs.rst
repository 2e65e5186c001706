Moira-DUC runs
========================= ============= ======== ======== ========= =========== === ===============
Run                       Stage reached WNS (ns) TNS (ns) Hold (ns) Overflow    DRC Cell area (um2)
========================= ============= ======== ======== ========= =========== === ===============
``eq_taps`` trial         synthesis     n/a      n/a      n/a       n/a         n/a see record
``duc_lane`` route 1      GDS, sign-off +0.441   0        -0.019    not printed 0   385,103
``duc_lane`` route 2      GDS, sign-off +0.422   0        +0.053    not printed 0   387,149
``duc_lane`` route 3      SIGNOFF PASS  +0.423   0        +0.054    not printed 0   387,300
``duc_lane`` route 4      SIGNOFF PASS  +0.335   0        +0.030    not printed 0   387,779
``duc_lane`` route 5      SIGNOFF PASS  +0.416   0        +0.051    not printed 0   388,234
``moira_duc`` floorplan 1 global route  +0.08    0        -0.21     4,778       n/a n/a
``moira_duc`` floorplan 2 global route  -8.18    -294.6   +0.08     0           n/a n/a
``moira_duc`` run A       global route  -0.03    n/a      +0.04     108 gcells  n/a 4,860,339
``moira_duc`` run B       global route  -0.02    n/a      +0.07     53 gcells   n/a n/a
``moira_duc`` run C       global route  -5.34    -859.6   -3.36     1 gcell     n/a n/a
``moira_duc`` run C       GDS           -4.30    -1029.9  -1.60     1 gcell     0   4,872,120
``moira_duc`` run D       global route  -2.88    n/a      +0.05     11,893      n/a n/a
``moira_duc`` run E       global route  -0.17    n/a      +0.08     13,332      n/a n/a
``moira_duc`` run F       global route  -3.81    -106.7   -5.39     0 gcells    n/a n/a
``moira_duc`` run F       GDS           -1.73    -40.9    -2.78     0 gcells    0   4,881,161
``moira_duc`` run G       global route  -3.19    -58.16   -0.87     0 gcells    n/a n/a
``moira_duc`` run G       GDS           -1.61    -17.85   -0.73     0 gcells    0   4,858,566
``moira_duc`` G, repaired GDS           -0.14    -0.74    -0.10     0 gcells    0   4,871,675
``moira_duc`` run H       global route  -2.37    -77.98   -0.76     0 gcells    n/a n/a
``moira_duc`` H, round 1  GDS           -1.05    -5.52    +0.12     0 gcells    0   4,883,895
``moira_duc`` H, round 2  GDS           +0.02    0.00     +0.15     0 gcells    0   4,884,416
``moira_duc`` H, trial 3  finish        +0.00    0.00     -0.04     0 gcells    0   4,887,321
``moira_duc`` run I       GDS           +0.15    0.00     +0.09     0 gcells    0   4,885,866
``moira_duc`` run J       GDS           +0.13    0.00     +0.09     0 gcells    0   4,886,051
``moira_duc`` K, attempt 1 global route  -1.19    -38.69   -0.69     0 gcells    n/a n/a
``moira_duc`` run K       global route  -1.19    -38.69   -0.69     0 gcells    n/a n/a
``moira_duc`` run K       GDS           -0.26    -1.01    +0.03     0 gcells    0   4,893,533
``moira_duc`` run M       GDS           -0.10    -0.14    +0.11     0 gcells    0   4,890,050
``moira_duc`` run M3      GDS           +0.31    0.00     +0.11     0 gcells    0   4,890,082
``moira_duc`` run N2      GDS           +0.31    0.00     +0.11     0 gcells    0   4,890,291
``moira_duc`` run N       SIGNOFF PASS  +0.31    0.00     +0.11     0 gcells    0   4,890,291
``moira_duc`` run P       global route  -5.50    -434.44  -2.10     0 gcells    n/a 4,858,374
``moira_duc`` run Q       global route  -1.31    -35.21   -0.82     0 gcells    n/a 4,854,745
``moira_duc`` run Q, t1   GDS           +0.15    0.00     +0.08     0 gcells    0   4,879,807
``moira_duc`` run Q       SIGNOFF PASS  +0.38    0.00     +0.08     0 gcells    0   4,879,894
``moira_duc`` Q, clean    SIGNOFF PASS  +0.38    0.00     +0.08     0 gcells    0   4,879,894
``moira_duc`` R, trial 1  global route  -4.65    -187.18  -2.14     0 gcells    n/a 4,859,791
``moira_duc`` R, trial 2  global route  n/a      n/a      n/a       4,480       n/a n/a
``moira_duc`` R, trial 3  global route  -0.53    -6.35    -1.09     0 gcells    n/a 4,865,994
``moira_duc`` R, trial 3  first repair  -0.70    -17.29   -1.40     0 gcells    n/a n/a
``moira_duc`` R, trial 4  global route  -0.64    -8.58    -1.52     0 gcells    n/a n/a
``moira_duc`` R, trial 5  global route  -0.68    -11.22   -0.20     0 gcells    n/a n/a
``moira_duc`` R, trial 5  second repair -1.68    -23.37   +0.11     0 gcells    n/a n/a
``moira_duc`` R, trial 5  third repair  -0.71    -3.80    +0.13     0 gcells    n/a n/a
``moira_duc`` R, trial 5  fourth repair -0.16    -0.20    +0.15     0 gcells    n/a n/a
``moira_duc`` R, trial 5  finish        +0.25    0.00     +0.13     0 gcells    0   4,864,131
``moira_duc`` run S, S1   global route  -0.57    -8.69    -0.06     0 gcells    n/a n/a
``moira_duc`` run S, S1   first repair  -0.90    -21.76   -0.08     0 gcells    n/a n/a
``moira_duc`` run S, S3   global route  -0.42    -5.21    +0.01     0 gcells    n/a n/a
``moira_duc`` run S, S3   finish        +0.16    0.00     +0.14     0 gcells    0   4,868,210
``moira_duc`` run S, S4   global route  -0.55    -7.30    -0.05     0 gcells    n/a n/a
``moira_duc`` run S, S5   global route  -0.51    -6.27    +0.02     0 gcells    n/a n/a
``moira_duc`` run S, S5   finish        +0.27    0.00     +0.15     0 gcells    0   4,867,825
``moira_duc`` run S, S6   global route  -0.53    -6.05    +0.02     0 gcells    n/a n/a
``moira_duc`` run S, S6   finish        +0.14    0.00     +0.14     0 gcells    0   4,868,632
``moira_duc`` run S, S7   global route  -0.48    -5.40    -0.07     0 gcells    n/a n/a
``moira_duc`` run S, S7   first repair  -0.65    -11.28   -0.08     0 gcells    n/a n/a
``moira_duc`` run S, S8   global route  -0.52    -7.06    +0.01     0 gcells    n/a n/a
``moira_duc`` run S, S8   first repair  -1.03    -11.99   -0.28     0 gcells    n/a n/a
``moira_duc`` run S, S9   global route  -0.64    -8.25    +0.02     0 gcells    n/a n/a
``moira_duc`` run S, S9   first repair  -0.88    -15.24   -0.12     0 gcells    n/a n/a
``moira_duc`` run S, S10  global route  -0.50    -5.99    -0.11     0 gcells    n/a n/a
``moira_duc`` run T       SIGNOFF PASS  +0.38    0.00     +0.08     0 gcells    0   4,879,952
========================= ============= ======== ======== ========= =========== === ===============

The top rows give setup and hold at the clock tree stage, except floorplan 2 and the first run C
row, whose WNS, TNS and hold are read at global route. Runs D and E stopped at global routing on
their overflow, so their setup and hold are the clock tree's. The run F, G and H rows are read at global
route and from the flow's extraction at the finish stage; the repaired rows follow the repair stage
on the routed database (one round over run G, two in runs H, I, J and K, three in run M and four
in run M3, and a trial third round over run H with the driver and clock leaf edits). Runs I and J
reuse run H's routed database, and runs M and M3 run K's. Run K's first attempt stopped in the
antenna repair after global routing (``GRT-0232``), and run K ran from its clock tree stage on.
Run M2 stopped in its fourth repair round (``RSZ-0074``) and has no row. Runs N1, N2 and N add the
ECO stage after run M3's rounds; run N1's finish figures were not kept, and it has no row. Runs P
and Q placed and routed the top again over lane routes 4 and 5; run P was stopped in its first
repair round, and run Q's rows are its global route, its first ECO trial and its final database.
The "Q, clean" row is run Q's flow rebuilt from a clean checkout by ``make``, whose ``make
signoff`` passed (``moira_duc_signoff.rst``); its finish figures equal run Q's.
Run R is the top's flow with each fix at the stage that causes it, in a trial build folder of its
own (``moira_duc_run_r.rst``): its second trial stopped at global routing with 4,480 gcells over
capacity, and its third trial's first repair round was stopped in its incremental detailed routing
(its row gives the timing that the round read before repairing); the fifth trial's last row gives
the timing that its second, third and fourth repair rounds read before repairing, on the output
of the round before; its finish row is the flow's extraction, and its sign-off failed on one port
register's skew. Run S (``moira_duc_run_s.rst``) fixes run R's faults at their causes in attempts
S1 to S5; its repair rows, like run R's, give the timing that a round read before repairing, and
S3's finish failed the scan shift, one DAC register having no clock; S5's and S6's sign-off failed
on one port register's skew; S7, S8 and S9 were stopped in their second repair round, when their
routed databases put the DAC or the lanes' registers far from the top's mean, and S10 in its
detailed routing. Run T is run Q's flow rebuilt with the status ECO (``moira_duc_run_t.rst``). Runs A to Q are in
``moira_duc_route.rst``; the second
run C row is read from the flow's extraction at the finish stage, with the detailed router's DRC
count. Areas are design areas with the macros.

Records: ``eq_taps_trial.rst``, ``duc_lane_route.rst``, ``duc_lane_signoff.rst``, ``moira_duc_route.rst``,
``moira_duc_run_r.rst``, ``moira_duc_run_s.rst``, ``moira_duc_run_t.rst``,
``bus_plan_check.rst``, ``flat_timing.rst``, ``moira_duc_signoff.rst``.
