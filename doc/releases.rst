========
Releases
========

Every release of the ring stop, newest last. A release is a commit of ``main`` on which ``make
signoff`` ran from an empty build folder, or as the entry says, and gave SIGNOFF PASS; its run
record holds the figures. Tags are not kept with the repository, so the commit below is the
release.

.. list-table::
   :header-rows: 1

   * - version
     - commit
     - run and record
     - verdict
     - what changed
   * - 1.0
     - f90c68e
     - p16e, ``runs/p16.rst``
     - SIGNOFF PASS, 28 checks; lock, frozen, antenna, rebuilt, levels and record not applicable
       (no lock folder beside the run's clone). ``signoff run --release`` on the same layout:
       SIGNOFF PASS, 29 checks.
     - First signed-off layout: the span-cut clock tree, repair cycles and a last electrical
       repair at global route, the ECO with its resize step and Vt swaps at a 5 ps headroom. The
       run's build folder held run p16's stages up to detailed route (built from an empty folder
       at 7b942fd, same stage inputs), so the ECO, the final layout, the views and signoff ran in
       the run itself.
