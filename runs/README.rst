====
Runs
====

Each row is one run of the layout flow or of the sign-off command, with its
record. Setup figures (WNS, TNS) are at SS and hold at FF unless a record
says otherwise, in ps. Overflow is the global router's, in tracks, and DRC
counts the detailed router's or the sign-off routing check's markers.

=====================  =======  ========  =========  ========  =======  =======  ========  ======  ===============
record                 commit   level     stage      WNS       TNS      hold     overflow  DRC     area (um2)
=====================  =======  ========  =========  ========  =======  =======  ========  ======  ===============
synthesis-1            cd569a9  pic_part  synthesis  +8        0        -        -         -       11,991.5
synthesis-1            cd569a9  pic_top   synthesis  -7        -        -        -         -       15,886.1
placement-1            92106c4  pic_part  placement  +50.5     0        -        0         -       12,773 (cells)
placement-top-1        94cac53  pic_top   placement  -5.8      -8.0     -        0         -       12,523 (cells)
backend-part-1 run 1   ce06483  pic_part  sign-off   -         -        -        -         0       ir 1.27%
backend-part-1 run 2   ce06483  pic_part  sign-off   +68.2     0        +8.3     2         0       7,939 (cells)
backend-top-1 v6       2a6befb  pic_top   route      -         -        -        -         1,352   -
backend-top-1 v7       2a6befb  pic_top   route      -71.5     -        -5.9     190       3,411   106,897 (design)
signoff-part-3         ce06483  pic_part  sign-off   +68.2     0        +8.3     -         0       7,939.2 (cells)
signoff-part-3 run 4   cd0d74c  pic_part  PASS       +68.2     0        +8.3     -         0       7,939.2 (cells)
backend-top-2 fb       4b88e39  pic_top   route      -2.8 est  -        -        57        444     -
signoff-part-6         50af7de  pic_part  sign-off   +60.3     0        +6.6     -         0       7,973.3 (cells)
backend-top-3          e9a0f36  pic_top   route      -69.3     -86.5    +17.5    148       1,263   111,357 (design)
signoff-part-7         a9a8fc1  pic_part  PASS       +60.3     0        +6.6     -         0       7,973.3 (cells)
backend-top-4 C        9b1700b  pic_top   route      -19.4     -37.2    +18.7    19        0       110,912 (design)
backend-top-4 skew     5e183d9  pic_top   ECO        -17.7     -17.7    +5.05    -         0       111,264 (design)
signoff-top-1          9b1700b  pic_top   stopped    -9.9      -9.9     met      -         -       -
signoff-top-2          5e183d9  pic_top   FAIL       +3.7      0        +0.3     -         0       15,022 (cells)
signoff-part-9 run 8   06fafd4  pic_part  PASS       +44.8     0        +8.4     -         0       -
backend-top-5 1        06fafd4  pic_top   ECO        -40 est   -        +4.8     35        0       -
backend-top-5 2        -        pic_top   hold       -         -        stopped  -         -       -
signoff-part-9         6f13d70  pic_part  PASS       +60.3     0        +6.6     -         0       7,973.3 (cells)
backend-top-5 3        a75d5d1  pic_top   ECO        -17 est   -        +2.1     -         0       -
signoff-top-3          a75d5d1  pic_top   FAIL       +3.7      0        +0.3     -         0       15,022 (cells)
signoff-part-9 run 10  383e4d2  pic_part  PASS       +60.3     0        +6.6     -         0       7,973.3 (cells)
signoff-part-10        610f424  pic_part  FAIL       +60.3     0        +6.6     -         0       7,973.3 (cells)
reference-1            161c834  pic_top   gate       +3.79     -        +21.3    -         -       -
backend-top-6 A        1b1046d  pic_top   sign-off   +21.3     0        +5.8     -         0       111,586 (design)
clock-tree-1           c251186  pic_top   hold       -         -        -        -         -       -
backend-top-6 B        c251186  pic_top   sign-off   -114.4    -785.1   +8.6     65        0       111,936 (design)
ir-compare-1           189e386  pic_top   ir         -         -        -        -         -       -
backend-top-6 C        189e386  pic_top   sign-off   +26.5     0        +7.6     50        0       112,067 (design)
signoff-part-11        bf02e5e  pic_part  PASS       +60.3     0        +6.6     -         0       7,973.3 (cells)
budgets-1              6d9811d  pic_top   budgets    -         -        -        -         -       -
backend-top-7          1f64de7  pic_top   sign-off   +4.9      0        +8.5     -         0       -
signoff-release-1      1f64de7  pic_part  PASS       +48.3     0        +7.1     -         0       7,885.2 (cells)
signoff-release-1      1f64de7  pic_top   FAIL       +4.9      0        +8.5     -         0       -
signoff-release-1 fix  2fa48ad  pic_top   subset     +31.4     0        +8.8     -         0       -
signoff-release-2      2fa48ad  pic_part  PASS       +48.3     0        +7.1     -         0       7,885.2 (cells)
signoff-release-2      2fa48ad  pic_top   FAIL       +31.4     0        +8.8     -         0       15,944.2 (cells)
function-3             f92890b  pic_part  function   -         -        -        -         -       -
timer-compare-1        2fa48ad  pic_top   timing     +24.57    0        -        -         -       -
signoff-release-3      7c1897e  pic_part  PASS       +48.3     0        +7.1     -         0       7,885.2 (cells)
signoff-release-3      7c1897e  pic_top   PASS       +31.4     0        +8.8     -         0       15,944.2 (cells)
budgets-2              c6e42c5  pic_top   budgets    +17.6     0        +8.1     -         -       -
signoff-release-4      524bceb  pic_part  PASS       +50.4     0        +10.2    -         0       7,936.1 (cells)
signoff-release-4      524bceb  pic_top   PASS       +17.6     0        +8.1     -         0       15,828.3 (cells)
timer-compare-2        524bceb  both      timing     +45.9     0        +0.7     -         -       trial flow
router-steps-1         524bceb  both      checks     -         -        -        -         -       -
function-4             76aa1ba  both      function   -         -        -        -         -       -
timer-compare-3        98ebaea  pic_part  slack      +44.5     0        +6.3     -         -       -
timer-compare-3        98ebaea  pic_top   slack      +22.5     0        +9.6     -         -       -
signoff-release-5      cc3c135  pic_part  PASS       +44.5     0        +8.4     -         0       7,991.0 (cells)
signoff-release-5      cc3c135  pic_top   PASS       +19.7     0        +9.2     -         0       15,916.7 (cells)
function-5             21074f0  pic_top   function   -         -        -        -         -       -
signoff-release-6      17fd154  pic_part  PASS       +44.5     0        +8.4     -         0       7,991.0 (cells)
signoff-release-6      17fd154  pic_top   PASS       +14.9     0        +9.8     -         0       16,017.0 (cells)
=====================  =======  ========  =========  ========  =======  =======  ========  ======  ===============

The synthesis slacks are the synthesis tool's layout estimates. The runs were
made on working files that were committed afterwards under the commit named,
together with the fixes that each record describes, so a row's figures come
from the state just before that commit's last fix. The first placements ran
on netlists and views older than their commits, as their records say.
