Release 1.1
===========

Release 1.1 is commit ``ed54a6d`` (the repository keeps no tags). It is
release 1.0 (``e796d05``) with a functional ECO on the released top's routed
database, so that a read that ends with ``PSLVERR`` returns 0
(``doc/eco.rst``, ``runs/rxfe_eco_1.rst``). Between the two commits,
``rtl/``, ``tb/``, ``flow/rxfe/``, ``flow/rxfe_trib/`` and the partition's
and the released top's constraints are unchanged; what changed is the ECO
(``eco/``, ``flow/eco/``, ``flow/eco.mk``, ``designs/rxfe_eco.json``,
``signoff/rxfe_eco.toml``), the top's shared sign-off settings moved from
``signoff/rxfe.toml`` into ``signoff/rxfe_setup.toml``, ``make signoff``'s
steps (``flow/signoff.mk``), the IR-map and figures scripts, the
``lms_level`` case and the ``ROOT_G`` proof (``tests/``), and ``.ci/run``
and ``flow/ci.mk``.

The run
-------

A clone of ``ed54a6d`` in a folder of its own, ``build`` linked to an empty
folder, and one command, started at 05:19 UTC:

.. code-block:: text

   make signoff SIGNOFF_OPTIONS=--release

It used 8 threads for the layouts and the ECO, 6 for the partition's
sign-off beside the top's build, and 7 for each top's sign-off, the released
top's and the ECO'd top's side by side, on a machine with no other run.

What it gave, step by step (times UTC)
--------------------------------------

- Partition: rebuilt from synthesis by 07:03. Its routed database
  ``6_final.odb`` has the SHA-256 of the signed-off partition
  (``be262872``); its synthesis netlist differs from the one in the
  project's build folder only in the source paths of its ``src`` attributes
  (the clone's folder name), and its merged GDS in its bytes, as before.
- Partition sign-off, beside the top's build on 6 threads: ``signoff run
  signoff/rxfe_trib.toml --release`` (07:12 to 07:39) and the plain run
  that flat timing reads (to 08:05):

  .. code-block:: text

     PASS  lock         2 of 2 items passed, 0 s
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF PASS rxfe_trib: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Every figure of the release run equals that of the partition's
  step-by-step sign-off (setup +10.86 ps at SS, hold +11.38 ps at FF,
  29.76 mW, IR drop 0.27% a rail); ``record`` compared its figures with
  ``runs/signoff.csv``.
- Released top: synthesis to routed database by 09:19. Its ``6_final.odb``
  has the SHA-256 recorded for release 1.0, and every stage database up to
  the tree that was compared (synthesis, floorplan, placement, tree) equals
  the project's build folder's:

  .. code-block:: text

     90b65ae49ea315543eaaa99261931e5b5c6a789c82756b9dc16e40d224ffda07  build/rxfe/results/asap7/rxfe/base/6_final.odb

- ECO (``make eco-rxfe``, 8 threads, 09:19 to about 09:53): the same lines
  as the step-by-step run of ``67d9f3a`` (39 cells created, 33 matched, 73
  nets to route again, 37 left free; three repair rounds, 12, 1 and 1
  markers to repair, then 0; paths to ``prdata`` +5,751.4 and +5,677.5 ps
  at SS, +67.3 and +75.2 ps at FF, before and after), and the ECO'd
  ``6_final.odb`` has the SHA-256 of the database that was signed off step
  by step:

  .. code-block:: text

     f63d827061c4f7ddce059f45919fc51d94e8ceb942d487df16157bba8a8c8546  build/eco/results/asap7/rxfe/eco/6_final.odb

Still running at this point of the record: the released top's sign-off
(``signoff run signoff/rxfe.toml --release``, from 09:19) and its checks,
the ECO'd top's sign-off (``signoff run signoff/rxfe_eco.toml --release``,
from 09:58) and ``make eco-checks``. Their results are not in this record
yet, and release 1.1 is not released until they pass.
