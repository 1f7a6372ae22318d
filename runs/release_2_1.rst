Release 2.1
===========

Release 2.1 is commit 31cedf6, the metal-only edit ``projector_1200_clipsat``
that makes ``CLIPS`` stop at 2^32 - 1. Its layout is the one that ``make
clipsat-final`` builds from release 2.0's final database with the edit script
of commit 4d309f8, and its figures are those of its second whole sign-off
with ``--record`` (record Release 2.1 edit). Commit 31cedf6 adds only the
tools notes to commit 04b9955, on which the release run below ran; no file
that sign-off reads differs between them.

Release run
-----------

``signoff run signoff/projector_1200_clipsat.toml --release`` on commit
04b9955, with the build folder of the recorded run, took 27 min 12 s on 15
cores, while a CI run on a clean clone shared them for its first 15 minutes,
and passed with nothing open::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      13 of 13 items passed, 3 s
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed, 845 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       20 of 20 items passed, 676 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS projector_1200_clipsat: 32 passed; not applicable: antenna, levels

Its figures line equalled the recorded run's: setup +40.188 ps, hold
+14.991 ps, 165.09 mW, 43,021 cells synthesized for the reference.

CI
--

``.ci/run`` on a clean clone of commit 31cedf6, with an empty ``HOME``, passed
in 14 min 32 s, release 2.1's patched bench and saturation bench included.

Clean rebuild
-------------

``make signoff`` with ``PNR_THREADS=8`` and an empty ``HOME`` on a fresh clone
of commit 31cedf6, with the locked limits beside it, rebuilt release 1.0,
the ``CLIPS`` ECO, the 1.2 GHz grade and release 2.1 from their sources and
took 84 min 49 s. It ended with exit status 0::

    SIGNOFF PASS projector: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS projector_clips: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS projector_1200: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS projector_1200_clipsat: 32 passed; not applicable: antenna, levels

Every feed-point check, own check and saturation run passed, every bad case
failed on its line, and each level's figures line equalled the recorded one
(release 2.1: setup +40.188 ps, hold +14.991 ps, 165.09 mW; release 2.0:
+60.429 ps, +14.997 ps, 165.09 mW). The mask comparison found the same 11
layers changed.

AHB-Lite mend
-------------

Release 2.1 with the AHB-Lite mend is commit 1a4f631: the saturation edit
followed by a second metal-only edit, ``eco/ahbfix/eco.tcl``, on the sources
with ``eco/ahbfix/rtl.patch`` (record AHB-Lite mend). Its layout is the one
that ``make clipsat-final`` builds with the scripts of commit 183e864; later
commits change no file that the layout or sign-off reads, apart from the
records, the README and CI.

``signoff run signoff/projector_1200_clipsat.toml --release``, with the files
of commit 1a4f631 and the build folder of the recorded run, took 24 min 10 s
on 15 cores while a CI run on a clean clone and two single-check runs of
release 1.0 shared them, and passed with nothing open::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      13 of 13 items passed, 4 s
    PASS  crossings    6 of 6 items passed, 146 s
    PASS  bench        12 of 12 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  frozen       7 of 7 items passed, 194 s
    PASS  slack        42 of 42 items passed, 202 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       24 of 24 items passed, 690 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS projector_1200_clipsat: 32 passed; not applicable: antenna, levels

Its figures line equalled the recorded run's: setup +40.118 ps, hold
+15.003 ps, 165.09 mW, 43,801 cells synthesized for the reference.
On a clean clone of commit 1a4f631, ``make clipsat-signoff`` after the six
layouts ended with SIGNOFF PASS and every own check passing, in 32 min 17 s,
with the recorded figures (record Release 3.1, Clean rebuild of the
delivered releases).
