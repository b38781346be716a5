New-user trial of the README
============================

A fresh clone of commit 2867506 was built by following the README alone,
with the build folder linked to a cache outside the clone, as a new user
would. Nothing else in the checkout was read for hints.

========================  ===========  =============================================
Command                   Wall time    Result
========================  ===========  =============================================
``make handoff``          1,068 s      exit 0, both levels' views in
                                       ``build/handoff/LEVEL/``, largest process
                                       2.8 GB
``make ci``               1,315 s      ``ci: 21 passed, 0 failed``, the layouts of
                                       the hand-off build reused
``make handoff``, again   2.6 s        nothing redone
========================  ===========  =============================================

The ECO stages' last lines gave the README's figures of that commit (P22 and
T29). Nothing failed. The README left a new user to find these, and now
says them (section Building and testing):

* how to link ``build/`` to a cache before the first build;
* that ``FLOW_HOME`` must name the open flow scripts' ``flow`` folder, and
  that ``PYTHON_EXE`` is used for the GDS stream and is part of the stamped
  command. The Makefile now also stops at once when ``FLOW_HOME`` does not
  hold the ASAP7 platform, where before the flow ran on an empty path;
* that the tools are taken from ``PATH``, with a make variable for each;
* the thread counts of the flow and of ``make ci``, and that ``SIGNOFF_JOBS``
  applies only to ``make signoff``;
* how long ``make handoff`` takes, where it writes, and where its slacks
  stand;
* that ``make ci`` reuses built stages and prints a group's results only when
  the group ends.

Not tried: ``make signoff`` from the README alone, which the release build
of commit e0ef373 ran from a clean clone (the run record *Release 1.0
build*).
