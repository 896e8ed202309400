Whole sign-off from a clean checkout
====================================

``make signoff`` of commit ``bd06574``, in a fresh clone whose ``build`` link
points at an empty folder, with the environment that ``.ci/run`` sets
(``FLOW_HOME``, ``PDK_ROOT``, ``TMPDIR=/tmp``):

.. code-block:: text

   make signoff SIGNOFF_THREADS=12 TRIB_SIGNOFF_THREADS=4 SIGNOFF_OPTIONS=--record
   start 2026-12-20T22:15:51Z commit bd06574f8f2cb1c86055c2ae96783c8104b28f15

The partition is built on 8 threads (the flow's setting), the top on 12, and
the partition's sign-off runs on 4 beside the top's build. Two earlier starts
of the same kind were stopped during the partition's build, at ``b9b8eb0``
and ``1c4242b``, when the top's flow changed under them.

Partition
---------

The rebuilt partition equals the signed-off one stage by stage: the databases
after floorplan, placement, tree and global route have the same SHA-256 as
those of the third build (``2b834ee6``, ``3cf657c2``, ``49f021fa``,
``49a4217f``). An earlier start of the same commit's partition had given
another global route (``abd24e72``) while the machine was loaded, so the
route is not certain to repeat under load.
