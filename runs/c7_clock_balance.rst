###############################################################
Run C7: clock balance on the routed database of release 1.2
###############################################################

C7 ran the ECO stage with the balance step as committed in 3e5ac63
(``flow/clock_balance.tcl``, sourced in the first round) on F9's routed
database, the first release run of 1.2, at 889 ps with the earlier
threshold-recovery margin of 37 ps, in a variant of its own
(``h_clk_eco``) on 4 threads. It took 1,786 s. The arrivals before and
after are ``scripts/clock_domains.tcl`` on F9's final database and SPEF and
on C7's output and its extraction, at SS and FF, with the late derate.

The step measured the domain means on the extracted parasitics and edited
ten of the seventeen domains::

    clock balance: round 1, 5435 registers, mean 405.9 ps at SS and 235.7 ps at FF, target 405.9 ps, tolerance 6.0 ps
    clock balance: u_rotator/u_clock_gate/u_cell -34.8 ps from the target, plan 0 up and buffers {BUFx4_ASAP7_75t_R}, +1.8 ps expected
    clock balance: u_re_input/u_clock_gate/u_cell +30.6 ps from the target, plan 2 up and buffers {BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_L}, +0.0 ps expected
    clock balance: all registers at SS, mean 405.9 > 406.5 ps, spread 73.5 > 26.3 ps
    clock balance: 10 domains edited, 0 expected outside the tolerance

The ECO then ended its first round with no failing setup or hold endpoint
and no slew or capacitance violation, at 889 ps.

Measured on C7's extraction, each domain's mean lies within 5.4 ps of the
registers' mean at SS, against 34.8 ps before:

======================================  ======  =======  ========  ========  ========
Figure (ps)                             F9, SS  C7, SS   F9, FF    C7, FF    Target
======================================  ======  =======  ========  ========  ========
All registers, mean                     405.9   405.5    235.7     234.9     within 10
All registers, spread                   73.5    30.3     46.6      32.4      40 at SS
Port registers, spread                  71.7    17.4     44.2      14.2
Port-register skew from the mean        37.7    11.3     23.9      8.5       41.65
Worst register clock-pin slew           n/a     39.1     n/a       28.1      60 at TT
======================================  ======  =======  ========  ========  ========

The widest domain is the interpolator's main one (22.8 ps inside itself),
and the latest registers are the tracking loop's (418.8 ps). The step
moves gates up the tree or adds buffers beside them; it does not cut the
depth of the gates' own trees, so the tree stays 9 to 14 cells deep.
