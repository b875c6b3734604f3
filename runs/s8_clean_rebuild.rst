######################################################
Run record S8: make signoff on a clean checkout
######################################################

S8 is ``make signoff THREADS=8`` in a fresh clone of commit 69d2fba with no
``build/`` folder: synthesis, the flow to GDS, the ECO stage, the project's
own checks and ``signoff run signoff/chest.toml``. It took 84 minutes 40
seconds and exited with status 0; a CI run on 6 threads ran beside it for
its first 11 minutes. The detailed router took 25 minutes (1,508 s).

.. code-block:: text

   XCHECK PASS
   check_floorplan: PASS
   SCAN PASS
   FANOUT PASS
   STAGE PASS
   vt_share: SLVT 28.5% of 67509 cells, limit 32%: PASS
   SIGNOFF PASS chest: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone lay outside the project's usual place, so the lock check had
nothing to compare and was not applicable; S7 ran it in place and passed.
Global route read the same slacks as F2, the ECO stage changed the same 177
cells as E2, and the sign-off figures equal S7's, so the flow and the ECO
stage repeat exactly at these thread counts:

.. code-block:: text

   figures: bench_latency_cycles=24 bench_symbol_cycles=1272 synth_cells=64738 die_area_um2=31594
   core_area_um2=30830 cell_area_um2=8504.9 wire_length_um=2.834e+05 power_mw=54.634 period_ns=0.889
   setup_slack_ns=0.022853 hold_slack_ns=0.00704 timed_endpoints=25528 exceptions=7
   excepted_endpoints=2300 max_delays_ns=0.889 latency_spread_cycles=0
