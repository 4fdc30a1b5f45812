Release builds
==============

This record keeps the builds of releases 1.0 and 1.1 and of the fixes of
release 1.1, as the README told them when each was made. The figures and
sign-off table of each are in *Runs*, in the rows that name them.

Fixes of release 1.1
~~~~~~~~~~~~~~~~~~~~

The fixes build is ``make signoff`` in a clean clone (an empty ``build/``,
8 threads a run, ``SIGNOFF_JOBS`` 4), started at 10:48 on 2026-12-25 at
commit ``c94336e``. It built the tile and the top through its power grid;
the tile's build inputs are those of releases 1.0 and 1.1, and its sign-off
figures are theirs. A scratch build of ``c94336e`` (the top from its scan
stage on) had shown the routed clock balance leaving 135 um of clock wire
unbuffered, so the clone was stopped in the top's global placement, brought
to ``74b128f`` (the clock balance script, an input of the top's tree stage
and the stages after it), and ``make signoff`` was run again from there at
11:48; the commits in between change no input of the stages that it kept.
The second part ran 164 minutes, without a stop or a change, and ended
``make signoff: every step passed``; the first part took about 60 minutes.
The run record *Faults of release 1.1: BIST stop, shift mode and bump
lattice* gives the earlier builds of these fixes and why each was not kept.

No ECO or metal change was made on a release database, so no such script
or patch stands outside the build. The mend of C24 is laid out by a new run
of the top, not by an ECO.

Release 1.1
~~~~~~~~~~~

Release 1.1 has the three faults of design review C21 to C23, which the
fixes build above mends. Release 1.1 is tagged ``v1.1``. Its flow, RTL, constraints and scripts are
those of commit ``184cae2``, which changes only the hand-off views and their
check against release 1.0 (``flow/handoff/``, and a guard in the tile's SDC
that only the hand-off views set); the commits after it up to the tag
change records and documents only. The release build is ``make signoff`` of
``184cae2`` in a clean clone (an empty ``build/``, 8 threads a run,
``SIGNOFF_JOBS`` 4), started at 07:59 on 2026-12-24 and run without a stop,
a restart or a change: wall time 184 minutes, ending ``make signoff: every
step passed``. Its final DEF and netlist of both levels are byte for byte
those of release 1.0, and every sign-off and own-check figure in the table
above is the same; the hand-off check now passes (SS and FF, 0 port
checks over 8 ps). ``signoff run --release`` at each level on that build,
each with its own ``--out``, gave:

.. code-block:: text

   SIGNOFF PASS pea_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pea_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.1 was **signed off**, and every own check passed there.

Release 1.0
~~~~~~~~~~~

Release 1.0 is tagged ``v1.0``. Its flow, RTL, constraints and scripts are
those of commit ``5476a60``; the commits after it up to the tag change
records and documents only: ``git diff 5476a60 v1.0`` touches the README,
``doc/``, ``runs/`` and the wording of the one row of ``signoff/pending``,
whose name stays. The release build is ``make signoff`` of
``5476a60`` in a clean clone (an empty ``build/``, 8 threads a run,
``SIGNOFF_JOBS`` 4), started at 03:00 on 2026-12-24 and run without a stop,
a restart or a change: wall time 195 minutes. It gave the sign-off, SLVT,
power-ratio and IR figures in the table above; the rows that name another
run (bench, mutants, coverage, the outlines) come from that run.
``signoff run --release`` at each level on that build, each
with its own ``--out``, gave:

.. code-block:: text

   SIGNOFF PASS pea_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pea_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The design was **signed off** at release 1.0: SIGNOFF PASS at both levels,
in ``make signoff`` and in ``signoff run --release``. One own check was
open there, the hand-off timing, which release 1.1 closes.

