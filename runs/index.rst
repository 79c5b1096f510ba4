.. ===========================================================================
.. index.rst : table of flow runs
.. ===========================================================================

=====================
Sandperch-MF runs
=====================

1. Runs
=======

Each run that decided something is listed below, with the commit of the RTL,
constraints and scripts that it used. Slack figures are at the slow corner
(SS, 0.63 V, 100 C), from the flow's own reports: with ideal clocks and
placement parasitics up to detailed placement, and with the built tree and
global-route parasitics after it; F1's are sign-off's, on the routed database
with its own extraction, and its DRC column counts the router's violations.
R1's TNS is read from the repair log and is approximate. E1's and E2's
slack is from global routing before any repair, and E1's area from the tree
step. E3's and E4's are after the repair at global route; their overflow cleared
only at the 30th and 17th extra pass. E5's slack is from the routed
database, extracted by the ECO stage before its repair, and its area from
global route; E6's is from global route before repair, and E7's and E9's
after it. Their overflow cleared at the 10th, 15th, 13th and 16th extra pass.
E8's slack is the routed database's before its ECO round (the round was
stopped in its detailed route), and its DRC column the router's count after
its sixth pass. E9 ran with runs/e9_port_taps.patch applied to commit
4ca14e9. E10's slack is sign-off's on its routed database after the ECO round of
commit eed8cdd, and its DRC column the router's count after that round. E11's slack is
from global route before repair, with the clock layer range, and its overflow
cleared at the 29th extra pass. F2's, E12's and E13's figures are
sign-off's (full runs); F2's overflow cleared at the 15th extra pass, and
its area is sign-off's cell area. E12 and E13 ran the threshold-voltage
round on F2's mended database, E13 with the round of commit e8b0531 and
E12 with an earlier draft of its slew step. F3's and G1's figures are
sign-off's; G1's overflow cleared at the 12th extra pass, and its DRC column
is the DRC check's count (the router's check found one marker, run
record). J1's and K1's slack is from the routed
database, extracted by the ECO stage before its repair, their DRC column the
router's count after the detailed route, their area from global route, and
their overflow cleared at the 11th and 14th extra pass. K2 ran the
global-route step of commit f31cbb7 on the tree database of commit eaa26ee;
its slack is from the end of that step, and its overflow cleared at the
11th extra pass. M1's figures are sign-off's (hold is the count at FF, DRC
the DRC check's count); its overflow cleared at the 21st extra pass. M2's
slack is the tree step's own, on placement parasitics, and its overflow is
the total left after the 30th extra pass, where global route stopped. M3's
slack is the ECO stage's, on its own extraction after the second route and
its mends (the run stopped in the stage's slew round),
its DRC column the router's markers left then, and its overflow cleared at
the 12th extra pass. M4's figures are sign-off's, with SIGNOFF FAIL on slew
and clock slew; its overflow cleared at the 10th extra pass. M5's figures
are sign-off's, with SIGNOFF FAIL on setup and slew, on a database whose
mend stage ran from a second commit and whose slew round was cut short by
hand (its record); its overflow cleared at the 10th extra pass. M6's
figures are sign-off's, with SIGNOFF FAIL through the pending row for slack
that it met, and slew open on three pins of one net; its overflow cleared
at the 11th extra pass. Hold is the
count of hold violations at the fast corner. Area is
standard-cell area without macros. A dash means that the stage did not produce
the figure.

====  ===================================  ========  ==================  =========  =========  ====  ========  =====  =========  ======================================
Run   What                                 Commit    Stage reached       WNS (ps)   TNS (ps)   Hold  Overflow  DRC    Area um2   Record
====  ===================================  ========  ==================  =========  =========  ====  ========  =====  =========  ======================================
T1    Trial synthesis, LANES 2, 3 and 4    85f4b6a   synthesis           -          -          -     -         -      6,712      Trial synthesis and sizing
P1    Trial placement, LANES 2             85f4b6a   detailed placement  -41.3      -982.8     0     -         -      7,798      Trial placement
P2    Placement after the hash split       ce1c805   detailed placement  -76.7      -1,107.4   1     -         -      7,812      Placement after hash split
P3    Clean checkout, CI and placement     e6f5485   detailed placement  -72.8      -4,965.0   0     -         -      7,752      Placement from a clean checkout
R1    Clock tree and global route          e6f5485   global route        -340.6     -153,000   0     0         -      8,335      Clock tree and global route, stopped
P4    Placement after the issue change     194a76b   detailed placement  -19.7      -633.3     66    -         -      7,988      Placement after the issue-stage change
C1    Clock tree and global route on P4    45702eb   global route        -76.6      -2,141.7   0     0         -      8,428      Clock tree and global route on placement P4
N1    Slot-gate netlist, repaired route    f84b8bf   global route        -45.4      -6,947.9   -     0         -      8,575      First full pass to GDS and sign-off
N1b   N1 routed with no repair at GRT      f84b8bf   global route        -421.1     -198,651   643   0         -      8,584      First full pass to GDS and sign-off
F1    Clean-checkout build to GDS          7758619   detailed route      -276.4     -160,500   35    0         4346   9,123      First full build from a clean checkout
E1    Port flops at pins, clock clusters   6834c7f   global route        -694.7     -106,274   -     0         -      8,674      Port flops at their pins and clock clustering
E2    West pin window, resized grid        47f7fcd   global route        -386.4     -121,874   -     0         -      -          West pin window and the resized grid
E3    Table at north edge, pins spread     3822954   global route        -13.4      -16        0     0         -      8,825      Row table at the north edge, west pins spread
E4    Port flops at half density           185e8a0   global route        -510.3     -44,898    1     0         -      8,876      Port flops at half density
E5    Macro taps by arrival, routed        32543f8   detailed route      -135.3     -5,192     2     0         0      8,793      Macro clock taps chosen by arrival
E6    One site of cell padding             32543f8   global route        -347.0     -89,651    -     0         -      -          One site of cell padding at global route
E7    Second buffer at macro taps          6c4b8c9   global route        -23.8      -49        1     0         -      8,799      A second buffer at each moved macro tap
E8    ECO stage on E5's routed database    1eb1d49   ECO route, pass 5   -135.3     -5,192     2     -         430    -          The ECO stage on run E5's routed database
E9    Port registers to earlier taps       4ca14e9   global route        -58.7      -1,833     2     0         -      8,805      Port registers moved to earlier taps
E10   Route of E7's database, ECO round    eed8cdd   ECO route           -55.6      -1,099     0     -         0      -          Detailed route of run E7's database and its ECO round
E11   Clock wire models, layer range       d28ca35   global route        -177.8     -          -     0         -      -          Clock wire models and a clock layer range
F2    Clean-checkout build to sign-off     768d6cd   sign-off            -87.5      -3,828     0     0         0      8,828      Full build of commit 768d6cd from a clean checkout
E12   Threshold-voltage round on F2        e8b0531   sign-off            +2.2       0          0     -         0      8,828      Threshold-voltage round on run F2's mended database
E13   E12 with registers in the slew step  e8b0531   sign-off            +2.2       0          0     -         0      8,828      Threshold-voltage round on run F2's mended database
F3    Clean build, ECO drive strength      12cda0c   sign-off            -1.0       -1.9       0     0         0      8,832      Clean build of commit ac6bdfe, ECO stage of 12cda0c
G1    Clean build, ECO buffering           fd14cb2   sign-off            +5.1       0          0     0         0      8,712      Clean-checkout build of commit fd14cb2
H1    Clean build, leaf split, slew round  8f9e729   sign-off, release   +3.8       0          0     0         0      8,680      Clean-checkout build of commit 8f9e729
J1    Clean build of 1.0's flow, host 3    29d8b98   ECO route           -88.7      -3,336     0     0         0      8,692      Clean build of 29d8b98 and its correlation study
K1    Clean build, fitted wire model       6360de7   ECO route           -112.9     -4,080     2     0         0      8,719      Clean build of 6360de7
K2    Setup rounds at global route         f31cbb7   global route        +6.5       0          -     0         -      -          Setup rounds at global route, trial
M1    Urgent writer, setup rounds          f31cbb7   sign-off            +6.3       0          2     0         2      -          Build of fa0c375 and f31cbb7
M2    Clean build of main                  5bc0664   global route        -14.6      -71.6      -     4         -      -          Build of 5bc0664, stopped at global route
M3    Frozen outline, flow fixes           ff52d92   ECO, second route   -4.1       -4.1       1     0         1      -          Clean build of ff52d92
M4    ECO hold estimate, mend keep-outs    838c411   sign-off            +5.0       0          0     0         0      8,863      Clean build of 838c411
M5    Gated leaf cut, ECO slew margins     d9c0f7c   sign-off            -7.8       -14.5      0     0         0      8,780      Clean build of d9c0f7c, mend stage of fde8495
M6    Clean build of main                  dfa7010   sign-off            +9.6       0          0     0         0      8,796      Clean build of dfa7010
====  ===================================  ========  ==================  =========  =========  ====  ========  =====  =========  ======================================

The records are in this folder, one file for each run.
