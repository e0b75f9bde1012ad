..
   ==========================================================================
   function_b1.rst : bench, mutants and models on the final RTL
   ==========================================================================

======================================
Run B1: bench and mutants in CI
======================================

Run B1 is ``.ci/run`` on a clean clone of commit f75df29, with an empty HOME
and 8 threads. Its function part is ``signoff run signoff/mrt.toml --only
lock,design,bench,mutants``. The same command passed again on commit fcfdfed,
whose RTL and testbench are the same. The tool's lines are:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 364 s
   figures: bench_ack_latency_cycles=7 bench_sustained_mfps=1062.7 bench_one_bank_mfps=531.3

The report gives ``rtl_simulation_s`` 11.0 for the 11 runs, 86.7% of all
mutants caught (26 of 30, limit 85%) and 90% of the control set (18 of 20).
The figures rest on the behavioural SRAM models and are estimates. The
survivors are listed in the following table, with the reasons given in
``doc/verification.rst``, section 2.5.

======== =================================================== =======================
Survivor Mutant                                              Status
======== =================================================== =======================
1        ``mrt_window_ram.sv:44`` depth select on writes     Equivalent by reasoning
9        ``mrt_tracker.sv:205`` read_lane of bank 2          Equivalent by reasoning
21       ``mrt_overflow_table.sv:211`` bit 2 of grant count  No case yet
29       ``mrt_sprayer.sv:369`` loss and timeout match       Probably equivalent
97       ``mrt_sprayer.sv:359`` clean match                  Probably equivalent
98       ``mrt_ack_merge.sv:65`` round-robin pointer         Order left free
======== =================================================== =======================

Survivor 21 needs four pipelines allocating overflow entries in one cycle,
which no run drives yet. Survivors 29 and 97 were not checked on the mutated
netlist. The whole CI run took 20 min 13 s on f75df29 and 23 min 16 s on
fcfdfed, above the aim of 20 minutes.

The Murphi models were run by ``make model`` (2 threads) on the tree of commit
c076313: ``tracker_messages`` 1,381,024 states in 140 s, ``update_pipeline``
6,450,000 states in 178 s, and ``update_pipeline`` with one table entry
4,145,402 states in 95 s, each with no error found. They do not model the RTL
changes of commit b5afc9b.
