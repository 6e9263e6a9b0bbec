Run r15: second release run of release 1.1, stopped
===================================================

``make signoff SIGNOFF_FLAGS=--release`` started on a fresh clone of commit
4d7dada with ``env -i PATH=...``, so that HOME was not set, and nothing else
running. The base revision of release 1.0 was rebuilt and its own checks
passed, and the sign-off's LVS failed as in run r14:

    ERROR lvs          4 of 5 items passed, 350 s
            error run: magic exited with -11: Switching to BOX tool.

By hand, the extractor's command from the run's folder crashed the same way
(exit 139 at the same line) when started with HOME unset, and read the GDS
and extracted it when started with HOME set, to an empty string or to a
folder. The extractor thus crashes at start-up, after it has processed the
kit's start-up file, whenever HOME is unset. The run was stopped after 14
minutes. Run r16 started on a fresh clone with HOME set to a new, empty
folder, which is the empty HOME that the release run asks for. CI runs no
LVS, so it is not affected.
