mut-02: why the top's mutant 5 is replaced in some runs and not in others
==========================================================================

Top mutant 5 sticks ``u_core0.u_fetch.insn[21]`` at 1 in the ``CSR_CTX_MASK``
item of the CSR read mux. Run mut-01 proved it equivalent with the equivalence
checker, so no test can catch it, and the top's figure depends only on whether
sign-off's own proof replaces it. It did in so-top-08 (set aside) and in
rel-top (proved equivalent), which both gave 30 of 30. The later
``make signoff`` at commit ``1a9efbf`` gave 29 of 30 with mutant 5 as the
survivor. Its out folder was not kept, so its proof logs could not be read.

We ran sign-off's mutant check three more times from a clean checkout of
``1a9efbf``, each with its own out folder::

    signoff run signoff/balaguer_rte.toml --only mutants -j 2 --out build/signoff/mut5-N

Run mut5-1 had only the machine's other work beside it. Runs mut5-2 and mut5-3
also had two memory-bound processes of our own beside them, and mut5-3 was run
with ``patience = 6`` in an uncommitted copy of the configuration. While mut5-2
and mut5-3 ran, the CPU time of every proof process was sampled twice a
second. The check took 953, 1,075 and 1,132 s in the three runs.

How sign-off decides
--------------------

The draw is the same in every run. ``mutants.csv`` lists the same 53 mutants
with the same changes in so-top-08, rel-top and all three new runs, and
``mutated.v`` is the same file in each. A different seed or a different mutant
under number 5 is therefore ruled out.

The logs show three ABC proofs for each mutant that no test catches, each under
a CPU-time limit set with ``prlimit --cpu``:

.. list-table::
   :header-rows: 1

   * - Proof
     - ABC commands, after ``&lcorr``
     - Limit
     - What a pass gives
   * - ``proofN``
     - ``orpos; comb; cone -O 0; dsat -C 1000``
     - 20 s
     - equivalent
   * - ``spreadN``
     - ``pdr`` on the model of the set-aside rule
     - 31 s
     - set aside
   * - ``spreadN_strict``
     - ``pdr`` on the exact model
     - 31 s
     - equivalent

``proof5`` never decides mutant 5, because the combinational check finds a
difference (SATISFIABLE) when it finishes. The verdict therefore comes from the
two ``pdr`` runs, on a model of 12,745 flops. When ``spread5_strict`` proves,
the mutant is equivalent. When only ``spread5`` proves, it is set aside. When
neither proves within the limit, it survives. A proof that reaches its limit is
killed and leaves an empty log. In mut5-2 and mut5-3 the strict proof was
started a second time after the first attempt was killed, with the same limit.

The limit is CPU time, not wall time, and it did not change with
``patience = 6`` (mut5-3 still ran ``--cpu=20`` and ``--cpu=31``), nor with the
job count (``-j 8`` in so-top-08, ``-j 2`` here). The partition's runs give its
two ``pdr`` proofs ``--cpu=12``.

What the proofs take
--------------------

The times are ABC's own ``pdr`` time from each log, and where it was sampled,
the CPU time of the whole process, which adds about 9 to 10 s for reading and
reducing the model before ``pdr`` starts.

.. list-table::
   :header-rows: 1

   * - Run
     - Conditions
     - ``spread5`` (set-aside rule)
     - ``spread5_strict``
     - Mutant 5
     - Top, all
   * - so-top-08
     - whole sign-off at ``-j 8``
     - proved, pdr 20.21 s (41 s wall)
     - killed, empty log
     - set aside
     - 30 of 30
   * - rel-top
     - release run, same checkout
     - proved, pdr 15.84 s
     - proved, pdr 15.72 s
     - equivalent
     - 30 of 30
   * - ``make signoff`` at ``1a9efbf``
     - logs not kept
     - not read
     - not read
     - survivor
     - 29 of 30
   * - mut5-1
     - load average 3 to 4.5
     - proved, pdr 19.93 s
     - proved, pdr 20.84 s
     - equivalent
     - 30 of 30
   * - mut5-2
     - load average 4.8 to 7.3
     - proved, pdr 20.78 s, 30.8 s of CPU at the last sample
     - killed twice at 31 s of CPU
     - set aside
     - 30 of 30
   * - mut5-3
     - ``patience = 6``, load average 11 to 12
     - proved, pdr 19.80 s, 28.8 s of CPU at the last sample
     - killed twice at 31 s of CPU
     - set aside
     - 30 of 30

To see how much CPU time the two ``pdr`` runs need, we ran both by hand on the
models that mut5-2 wrote, with the same ABC commands and no limit. This was
done only to time them. Each proved every time, and needed this much CPU time
(user and system):

.. list-table::
   :header-rows: 1

   * - Beside the proof
     - ``spread5``
     - ``spread5_strict``
   * - nothing of ours (three runs, load average 5 to 7)
     - 26.8, 28.3 and 30.9 s
     - 27.3, 30.1 and 32.0 s
   * - two memory-bound processes
     - 30.7 s
     - 32.1 s
   * - three memory-bound processes (two runs)
     - 32.4 and 32.7 s
     - 39.6 and 32.3 s

Rerun with ``prlimit --cpu=31`` beside three such processes, the strict proof
was killed after 31.0 s of CPU time, with no verdict in its log.

Cause
-----

Mutant 5's two ``pdr`` proofs need 26 to 40 s of CPU time on this machine,
and sign-off allows each one 31 s. The CPU time of the same proof on the same
model varied by up to 45% between our runs, and was highest with memory-bound
work beside it, so the verdict follows what else the machine is doing. On a
quiet machine both proofs finish and the mutant is equivalent. With more load the
strict proof is cut and the mutant is set aside. With still more, the proof of
the set-aside rule is cut too, and the mutant survives. This fits the 29 of 30
at ``1a9efbf``, although its own logs were not there to confirm it. The other
replaced mutants (7, and 91 in the control draw) prove in under 1 s of
``pdr``, and their ``spread`` processes took 9 to 10.5 s of CPU time in
mut5-2 and mut5-3, well inside the limit.

The figure
----------

Top mutants: 30 of 30 in so-top-08, rel-top and mut5-1 to mut5-3, 29 of 30 at
``1a9efbf``, because sign-off's proofs of mutant 5 (``insn[21]`` in the
``ctx_mask`` decode, which mut-01 proved equivalent) need 26 to 40 s of CPU time
against the 31 s that sign-off allows each one, so the load on the machine
decides whether the mutant is replaced. Either figure is above the bar of 26.
In the run that gave 29, the one survivor was mutant 5. We expect that draw to end at
mutant 30, because only mutant 7 is replaced before it. The control draw gave
20 of 20 in every run.

No setting fixes it. ``signoff help settings`` lists no key for the proofs'
time, ``patience`` left their limits as they were, and ``-j`` did not change
them either. Keeping mutants out of ``core_csr`` with ``[[mutants.keep]]``
would take a real module out of the check, and another ``--seed`` is for a
review only. The configuration is therefore unchanged. Running the top's
mutant check alone on a quiet machine makes 30 of 30 likely but not certain,
since even our quietest hand run came within 5 s of the limit.

Not checked
-----------

We read sign-off's logs and help, and not its source, so the second attempt at
the strict proof is what the process samples showed, not a documented rule.
Our own load was held to four processes, so no run here reached the load at
which the proof of the set-aside rule is cut. That case was seen only in the
hand runs, at 32.4 and 32.7 s. The process CPU times of mut5-1, so-top-08 and
rel-top were not sampled, and only ABC's ``pdr`` times are known for them.
