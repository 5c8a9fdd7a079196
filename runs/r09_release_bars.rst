r09: release bars on the release 1.0 layouts, and three more mutant draws
=========================================================================

Sign-off's release bars (``signoff run --release``, under which nothing may be open and the figures are compared
with runs/signoff.csv) had not been run. They were run on both levels on the layouts of run r08, the clean
``make signoff`` of f6419ab, from a checkout of 87914e2 (the commits after f6419ab change only documents and records),
at 8 threads. Both levels pass, every figure lies within the record's bounds, and nothing is held open.

Frozen build (``signoff run signoff/isic.toml --release``), the last checks to finish, the record and the verdict::

  PASS  rtl          7 of 7 items passed, 1514 s
  PASS  drc          3 of 3 items passed, 1916 s
  PASS  mutants      2 of 2 items passed, 1990 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS isic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO build (``signoff run signoff/isic_eco.toml --release``)::

  PASS  frozen       9 of 9 items passed, 352 s
  PASS  drc          3 of 3 items passed, 1952 s
  PASS  mutants      2 of 2 items passed, 2011 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS isic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars the record check compares the run's figures with runs/signoff.csv (20 items in each level,
all within bounds) where r08, which wrote the record, could not. The project's own item in signoff/pending
(``route_overflow``, three gcell edges one track over the global router's adjusted capacity) is not one that
sign-off judges, and the release bars did not hold it: sign-off's routing check passes with no router violation.
It stays listed as the project's item.

The release bars do not change what sign-off samples. The drc check again ran on 109 of the die's 544 windows in
each build, and the notes on the SRAMs' typical-only views and on ``scan_en`` held at 0 in rtl and equiv stand as in
r08.

Mutant draws
------------

The sign-off draw of the mutants check catches 26 of 30, exactly its bar. The check was run with three more draws on
87914e2 (``signoff run signoff/isic.toml --only mutants --seed N``, each with its own output folder, 6 and 3
threads):

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - default (sign-off's own draw)
     - 26 of 30
     - 20 of 20
     - 9, 17, 24, 29
   * - 2
     - 25 of 30
     - 14 of 20
     - 6, 15, 16, 20, 29, 90, 97, 102, 103, 105, 106
   * - 3
     - 26 of 30
     - 19 of 20
     - 11, 19, 29, 31, 109
   * - 4
     - 26 of 30
     - 17 of 20
     - 8, 22, 25, 29, 94, 105, 107

The default draw is the one that sign-off runs, from r08's run (``--seed 1`` is another draw). The draw of seed 2
fails its bar, and the others pass at it or one above. Every survivor was then taken up with a test or an argument;
the result is in the specification, section "Verification", and in run r10.