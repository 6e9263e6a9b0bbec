Run r14: first release run of release 1.1, stopped
=================================================

``make signoff SIGNOFF_FLAGS=--release`` started on a fresh clone of commit
f589b9f with a bare environment, with a CI run of the same commit beside it.
The base revision of release 1.0 was rebuilt, its own checks passed, and the
sign-off run passed every check it had finished but one:

    ERROR lvs          4 of 5 items passed, 318 s
            error run: magic exited with -11: Switching to BOX tool.

The layout extractor that the sign-off runs for LVS crashed with a
segmentation fault while it read its start-up file, before it read the GDS.
The same command, run by hand on a copy of the same GDS and script, read the
layout and finished its extraction (``SCRIPT FINISHED``, exit 0). The run was
stopped after 11 minutes, before the shrink revision and release 1.1, and run
r15 started on a fresh clone with nothing else running. Run r15 found the
cause: the hand-run command had a HOME, the release run had none. The CI run
beside r14 passed, 10 of 10 checks in 285 s.
