####################################################
Run record R1: first route to GDS on a trial outline
####################################################

R1 took the placement of P10 through the clock tree, global and detailed
routing, fill and GDS (variant ``route1``), with the stage scripts of commit
2c945dd. Its SRAMs were moved onto the M4 track grid by a scratch script
before the clock tree, which ``flow/floorplan.py`` now does itself, so R1 is
not rebuilt as it stands by ``make final``.

The first attempt on the base placement stopped in detailed routing.

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_kernel_ram/net3742 in worker of
   routeBox ( 159600 71820 ) ( 163590 75810 ).

The pins of ``u_trs_ram0``, ``u_trs_ram1`` and ``u_kernel_ram`` lay 24, 24
and 12 nm off the M4 tracks, because the floorplan had hung them from the
core's edges without regard to the track grid, while the two DMRS SRAMs
happened to sit on it. A lower edge on a multiple of the M4 pitch puts
every pin on a track.

The first global route of R1 left -123 ps on one net of the correlator's
product pair, which took a 37 um detour past a TRS SRAM after hold repair,
so its detailed route was stopped. A last setup round at the end of global
route resized 7 cells, and global route then read +0.1 ps setup and
+1.7 ps hold with no overflow. Detailed routing ended with 0 violations
after six passes (12,346 after the first), in 25 minutes at 22 GB.

The figures at each stage are below, at SS for setup and FF for hold.

========================================  ==================  ===============
Point                                     Setup WNS/TNS (ps)  Hold WNS (ps)
========================================  ==================  ===============
after the tree, before repair             -85.5 / -446.8      -56.1
after repair (placement parasitics)       -12.9 / -18.0       +9.8
global route                              +0.1 / 0            +1.7
final, extracted, SDC read afresh         -62.9 / -264.1      -10.5
========================================  ==================  ===============

The failing setup endpoints after extraction are 12 in the correlator's
product pair (-62.9 ps), 2 inside it (-8.2 ps) and one into ``u_trs_ram1``
(-1.8 ps), on slow nets through the channel between the TRS SRAMs. The
failing hold endpoints are scan inputs in ``u_pilot_window`` and
``s1_tdata`` in ``u_re_input``. A repair round after routing, or keeping
logic out of that channel, is the next step.

The clock tree is the flow's own (BUFx12, M5 wire estimate), not the
planned trunk from the left edge. At SS the registers' insertion delay
spreads from 145 to 352 ps after routing, about 208 ps of skew, and the RE
input registers spread from 236 to 358 ps about a mean of 331 ps, which
will not meet sign-off's port-register window. SLVT cells fell from 36.5%
to 30.0% by recovery to LVT and end at 28.8% of the standard cells. The
routed wire is 307 mm, none on M1, M8 or M9. The flow's own drop estimate
with default supply points read 63 mV on VDD and 72 mV on VSS; the
specification's figure needs sign-off's supply points and was not run.
