=====================
Hold repair by class
=====================

1 Runs
======

The signed-off layout of commit bddab94 held 2,300 hold cells on 9,009
flip-flops, 4.5% of its placed cells. Every endpoint's worst hold path was
sorted into a class with ``make report-hold-classes``, once on the database
after the clock tree and before any repair (``9_scan_order.odb``, placement
estimates) and once on the routed layout (router's extraction), where each
hold cell is counted under the class of the endpoints that it serves. The
layout was then rebuilt with the changes of section 3, in two steps (commits
c35e540 and d9d72cb), and measured the same way. "New" below is the layout of
commit d9d72cb.

2 Classes and causes
====================

The table gives the failing endpoints and the worst hold slack before repair
at SS and FF in mode func (shift where stated), for the old layout and for
the new one.

===========================  ==========  ===============  ==========  ===============  ==============================================
Class                        Old fails   Old WNS (ps)     New fails   New WNS (ps)     Cause
===========================  ==========  ===============  ==========  ===============  ==============================================
Port inputs, req             158 / 158   -53.6 / -40.0    158 / 158   -55.8 / -41.6    0 ps outside delay against the mean arrival
Port inputs, res_credit      0 / 0       +90.2 / +49.8    0 / 0       +92.6 / +51.1    none fail
Port inputs, wr              139 / 139   -43.8 / -31.5    139 / 139   -45.0 / -32.4    as req
Port inputs, scan_in         7 / 7       -52.1 / -35.7    7 / 7       -49.7 / -34.4    as req
Port inputs, ring            48 / 48     -7.3 / -11.9     48 / 48     -7.3 / -11.9     as req, and in shift the ring tree's delay
Resets, shift only           2 / 2       -45.2 / -30.4    2 / 2       -43.2 / -29.1    as req
SRAM inputs, B0 and B1       0 / 9       +61.5 / -10.3    0 / 0       +122.4 / +22.1   SRAM tap one stage above its registers
SRAM inputs, header          0 / 0       +62.6 / +1.1     0 / 0       +128.0 / +30.2   as B0
SRAM inputs, RB0 to RB2      0 / 164     +34.0 / -16.7    0 / 98      +43.0 / -21.6    as B0, with taps far from the tree
Register to register, D      0 / 0       +24.6 / +5.4     0 / 0       +24.6 / +5.4     leaf skew and derate
Register to register, SI     7 / 29      -6.1 / -10.4     2 / 16      -3.8 / -9.9      shifts from early leaves to late ones
Across the clock mux, shift  0 / 0       +52.4 / +16.0    0 / 0       +52.4 / +16.0    none fail
Output ports                 0 / 0       +90.7 / +38.2    0 / 0       +88.1 / +36.7    none fail
===========================  ==========  ===============  ==========  ===============  ==============================================

The classes are given in full at FF, where every SRAM and register class
is worst, in the next table (endpoints failing before repair and the worst
slack), SRAM inputs by macro and pin group and register-to-register paths by
the gated or ungated branch of the launching and the capturing flop.

=========================  =========  ============  =========  ============
Class at FF, mode func     Old fails  Old WNS (ps)  New fails  New WNS (ps)
=========================  =========  ============  =========  ============
port req                   158        -40.0         158        -41.6
port res                   0          +49.8         0          +51.1
port wr                    139        -31.5         139        -32.4
port ring                  48         -11.9         48         -11.9
port scan                  7          -35.7         7          -34.4
sram B0 address            5          -9.6          0          +22.1
sram B0 enable             0          +5.3          0          +35.9
sram B0 write_data         0          +44.1         0          +76.8
sram B1 address            3          -10.3         0          +27.3
sram B1 enable             1          -4.0          0          +33.6
sram B1 write_data         0          +47.7         0          +86.4
sram B2 address            0          +15.0         0          +23.0
sram B2 enable             0          +11.0         0          +16.8
sram B2 write_data         0          +41.9         0          +52.3
sram B3 address            0          +11.8         0          +29.1
sram B3 enable             0          +8.7          0          +23.8
sram B3 write_data         0          +31.3         0          +48.0
sram header address        0          +25.8         0          +58.7
sram header enable         0          +78.6         0          +118.8
sram header write_data     0          +1.1          0          +30.2
sram rb0 address           0          +32.0         0          +48.8
sram rb0 enable            0          +93.3         0          +116.0
sram rb0 write_data        111        -16.7         0          +6.0
sram rb1 address           0          +25.2         0          +26.2
sram rb1 enable            0          +135.9        0          +142.8
sram rb1 write_data        27         -9.4          9          -1.5
sram rb2 address           0          +22.5         0          +6.4
sram rb2 enable            0          +137.6        0          +122.7
sram rb2 write_data        26         -5.5          89         -21.6
core ungated->ungated, D   0          +20.3         0          +20.3
core ungated->ungated, SI  0          +4.9          0          +1.3
core ungated->gated, D     0          +40.2         0          +46.3
core ungated->gated, SI    3          -6.2          4          -5.2
core gated->ungated, D     0          +28.2         0          +34.2
core gated->ungated, SI    3          -7.3          2          -4.7
core gated->gated, D       0          +5.4          0          +5.4
core gated->gated, SI      23         -10.4         10         -9.9
=========================  =========  ============  =========  ============

* Port inputs. The constraints allow 0 ps of outside hold delay against the
  mean clock arrival of core_clk, taken at the register nearest that mean. The
  port arrives at that register's early arrival and is captured at the late
  arrival of its port register, and the two clock paths share only the root,
  so the 5% derates open 41 ps at SS and 23 ps at FF on a latency of about
  270 ps. The port registers themselves lie within 11 ps of each other and
  about 4 ps later than the mean, so their placement is not the cause. In
  shift, the ring registers are clocked from core_clk through the mux and the
  ring tree, 15 ps later than the core mean.
* SRAM inputs. The macros need 50 ps of hold. Tapped one stage above the
  depth of their registers, the macros whose tap was far from the tree were
  clocked up to 10 ps after the mean at FF (B0 at 46 um, RB2 at 46 um).
* Register to register. No data path fails before repair. The scan shifts
  between two leaves fail where the launching leaf is the earlier one, by the
  leaf skew (25 ps at FF) and the derates on the branches that they do not
  share. Gated and ungated flops differ by 2 ps in their mean latency at FF
  (155.8 and 153.6 ps on the old layout), and shifts across the two fail no
  more than those between gated flops, so the balance of the branches is not
  the cause. Most of their hold cells were added at the global route, whose 5 ps
  margin takes in the many endpoints within 10 ps.

3 Fixes
=======

Two fixes at causes inside the block were kept.

* Each SRAM is tapped two buffer stages above its registers where such a net
  passes within 40 um, and one stage above as before otherwise. In the first
  step (commit c35e540) an upper net took one macro and the tap buffer stood
  a fifth of the way to the macro: the header, RB1 and RB2 found no free
  upper net and kept one-stage taps. In the second step (commit d9d72cb) an
  upper net takes two macros and the tap buffer stands at the net's nearest
  sink, so that the net carries only its input and the buffer drives the wire
  to the macro. The header and RB1 then moved up too. B0 to B3, the header,
  RB0 and RB1 are now clocked 31 to 81 ps ahead of the core mean at SS, and
  RB2, 46 um from its tap, 10 ps after it.
* In each window of a scan chain the leaf groups follow each other from the
  latest clock to the earliest, so a shift between leaves is launched no
  earlier than it is captured, but at the boundary of a window.

Two more were tried and rejected.

* Moving the port register banks with their clock gates two stages up the
  tree (``clock_port_advance = 2``) removed the port hold cells (req 301 to 1,
  wr 193 to 20), but the banks then launched early into every register and
  macro that they feed: register-to-register cells rose from 227 to 1,258, the
  outputs took 300, and the total rose to 2,738. The cause of the port class
  is the 0 ps outside delay, which stays, so its cells stay too.
* Tapping every SRAM two stages up at any distance put three taps on one net
  and a 63 um wire on RB2's tap, which broke the 60 ps clock slew limit
  (70.7 ps). Allowing 70 um of reach found no upper net for RB2 either.

4 Results
=========

Hold cells by the class they serve on the routed layout are given below.

=================================  =====  =======  =====
Class                              Old    Step 1   New
=================================  =====  =======  =====
Port inputs, req                   301    336      311
Port inputs, wr                    193    168      187
Port inputs, ring                  97     97       97
Port inputs, scan and resets       16     19       19
SRAM inputs, B0 to B3              116    3        4
SRAM inputs, header                96     96       0
SRAM inputs, RB0                   326    107      106
SRAM inputs, RB1                   135    149      73
SRAM inputs, RB2                   115    164      165
Register to register, D            227    270      276
Register to register, SI           677    470      444
Across the clock mux               1      1        1
Total                              2,300  1,880    1,683
=================================  =====  =======  =====

The whole layout is compared in the next table. The router's figures come
from its final timing report, the sign-off figures from the whole sign-off
of each layout.

=========================================  ================  ================  ================
Figure                                     Old (bddab94)     Step 1 (c35e540)  New (d9d72cb)
=========================================  ================  ================  ================
Hold cells                                 2,300             1,880             1,683
Hold cell area (um2)                       152.0             125.9             114.5
Hold cell leakage at SS (nW)               837               762               832
Standard cells, placed and routed          51,492            51,115            50,771
Setup WNS at SS, router / sign-off (ps)    +30.2 / +37.6     +41.9 / +45.9     +39.1 / +45.2
Hold WNS at SS, router (ps)                +24.0             +25.9             +21.7
Hold WNS at FF, router / sign-off (ps)     +9.4 / +9.3       +9.5 / +9.3       +11.1 / +11.0
Leakage, sign-off at TT (mW)               1.077             1.074             1.071
Clock power, sign-off at TT (mW)           3.857             3.879             3.862
Workload power, sign-off at TT (mW)        65.12             65.17             65.08
=========================================  ================  ================  ================

The hold cells draw little of the logic power. Their leakage at SS depends
more on the mix of cells that the repair picks than on their number, and the
workload power moves by 0.1 mW at most (0.15%) between the three layouts.

5 Open
======

The port input class keeps 614 cells, because its cause is the 0 ps of
outside hold delay in the constraints, which stays. The return buffer macros
keep 344: RB2 has no upper tree net within reach in the west column, and RB0
and RB1, which share one, still keep 179. The scan and data paths between registers keep 720, whose
cause is the leaf skew of the tree. The leakage of the hold cells comes from
the timer's power report at SS, and the hold cells of the trial runs were not
taken through the sign-off.
