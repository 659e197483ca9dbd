===========
Release 1.3
===========

Release 1.3 is revision 1 of the block: release 1.2's layout with the output disable change
made in metal alone (*Shadbush-VOQ Specification* of the patched tree, section Admission). Its
final layout is the ECO's, built by ``make`` at commit @COMMIT@ from release 1.2's final
database, which the same ``make`` rebuilt from synthesis.

.. image:: release-1.3-changed-nets.png
   :alt: the ECO's changed nets in red over release 1.2's macros and logic

The picture is the ECO's final layout drawn by ``flow/scripts/eco_picture.tcl`` (``make
eco-picture``) with the nets that the ECO and its antenna stage routed again in red.

How it was built
================

One clean clone of the project, with its build folder under /var/cache and 8 threads for
every stage:

1. A clean clone of commit 45722b8 built release 1.2 with ``make`` from synthesis to its final
   database (22:06 to 00:24 on the machine's clock, the day before), the same bytes (``cmp``) as the
   release 1.2 database that the ECO's trial runs started from. The clone was then brought forward with ``git pull``, each
   time to a commit whose inputs to release 1.2's stages have the same content, which the
   stamps compare, so none of those stages ran again.
2. ``make build/signoff/summary.txt SIGNOFF_ARGS=--record``, started at commit 7c0f413 once a
   clean run had shown that the stamps of ``build/signoff/arguments`` and of the patched copy
   were not prerequisites of the stamps that read them, ran release 1.2's sign-off and own
   checks (04:35 to 06:15). The clone was brought forward while that run went on; its summary
   names commit 789e725, whose sign-off inputs for release 1.2 are the same by content.
3. The ECO's stages ran several times in the clone as the stage changed (run record *Output
   disable ECO*), each through ``make eco-final``. At commit @STAGECOMMIT@ the ECO stage ran
   from release 1.2's final database, and at commit @COMMIT@ its antenna stage and final stage.
4. ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` at commit @COMMIT@ found release 1.2's
   summary current by content, made the patched copy and its synthesis again, and ran the
   ECO's sign-off and own checks (14 jobs for the sign-off; the stages keep 8 threads).
5. ``signoff run signoff/shadbush_voq.toml --release --out build/signoff/release -j 6`` on
   release 1.2's results, at commit 789e725.
6. @RELEASE_ECO@

Verdicts
========

As printed, last lines:

- Release 1.2 record run: ``SIGNOFF PASS shadbush_voq: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record``, every own check passing.
- Release 1.2 release run: ``SIGNOFF PASS shadbush_voq: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``.
- ECO record run: @ECO_VERDICT@
- ECO release run: @ECO_RELEASE_VERDICT@
