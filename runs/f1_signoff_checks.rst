F1: sign-off's function checks and early run at commit b958143
===============================================================

Two sign-off runs were made on the tree of P5: the function checks that CI runs
(``--only lock,design,bench,mutants``) and the early run on P5's placed DEF.
Excerpts of their reports:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        20 of 20 items passed, 39 s
   PASS  mutants      2 of 2 items passed, 210 s
   figures: bench_slot_mbps=312.01 bench_grant_latency_clocks=6
   (report.json: mutants_percent 93.3, control_mutants_percent 90.0)

.. code-block:: text

   PASS  placement    2 of 2 items passed, 6 s
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          34 of 34 items passed
   figures: timed_endpoints=72165 exceptions=30 excepted_endpoints=1140 max_delays_ns=0.938

Four mutants survive. Each was read and none is answered by a test yet:

- 3, ``b_drop`` stuck at 0 in the AXI master's ``dw_done``: it only reloads the
  engine's settle counter, and a write burst cannot be open while a slot's
  flush runs, so no port differs in any run we could build.
- 6, the reset value of ``read_pending`` in a buffer SRAM wrapper: it changes
  only the output register in the first cycles after reset, and the next read
  overwrites it.
- 99 and 108, bit 14 of the received block index and the block-index carry in
  the link core: they need transfers of 16,384 and 256 blocks, which would add
  hundreds of microseconds to a run.

The bench's 12 runs took 7.0 s in the sign-off run. The same commands, run by
``.ci/run`` in a fresh clone with an empty HOME, took 7 min 22 s in all.
