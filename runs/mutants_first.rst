Mutants: first draw
===================

The first run of the sign-off mutant check, after the bench passed
(``signoff run signoff/brioude_cal.toml --only coverage,mutants -j 4``,
commit c0c356d), missed both bars. Coverage passed.

.. code-block:: none

   FAIL  mutants  0 of 2 items passed, 540 s
     fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 3 set aside)
     fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Each survivor was read against the interface manual to find what it would
change at the ports. Better tests followed (commit 7b10a9e): status of record,
search and walk during BIST, the peak search on records that tie exactly,
nearly tie or have only negative sums, COMMAND read back for every code,
rejected codes, BIST during a walk followed by a new search and walk, a ring
reset after the core acknowledged a BIST, and a core reset swept around a
SWAP's acknowledgement.

=========  ==========  ==========
Bar        Before      After
=========  ==========  ==========
all        24 of 30    27 of 30
control    13 of 20    16 of 20
=========  ==========  ==========

The remaining survivors change nothing at the ports with fault-free memories:
two BIST collar enables and the BIST port select (visible only on a faulty
memory), extra reads of an idle buffer or table copy, an index register
loaded while its valid bit is low, and a redundant guard in the
initialization wait. The bench took 24.5 s for its nine runs and the mutant
check 422 s.
