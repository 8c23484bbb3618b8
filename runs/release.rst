Release run
===========

Release 1.0 is one ``make -j 4 signoff`` from a clean checkout for both revisions, then ``make release``, which
runs ``signoff run --release`` on every level and revision into ``build/release``. It has not been made.

The first run started from a clean clone of commit fe718c9 with an empty build folder, and stopped within
two minutes in both partitions' floorplan stage:

.. code-block:: text

   make[2]: *** No rule to make target '.../rxa_tracker/base/2_1_floorplan.sdc', needed by
            '.../rxa_tracker/base/2_floorplan.sdc'.  Stop.

Under make's job server the flow's makefile ran its stages' prerequisites side by side and looked for a file
that the floorplan stage writes as a side effect. Each level's own steps now run without the job server
(commit 32eb38d), and only the levels run side by side.

The second run started from a clean clone of commit 32eb38d with an empty build folder, beside this pass's
top runs. The lane's detailed route was killed by the kernel for memory (``Command terminated by signal 9``,
peak 14.0 GB) while both tops were in their ECOs and sign-off, so the lane's branch stopped and make started no
new level. The tracker's branch ran on through its flow, ECO, views and sign-off, and gave SIGNOFF PASS with
29 checks, setup +9.355 ps at SS and hold +4.067 ps at FF, the same figures as tracker-8's second ECO built in
the working folder; its clock, Vt and utilization checks pass (57.2%). The lane was resumed from the
same build folder at commit b30dbf6, whose changes to commit 32eb38d are the top's clock tree hook and
documents, so the lane's inputs are the same; its detailed route restarted from the global route.

What is left is the lane's route, ECO and sign-off, the final lane, both tops and the release bars. A top
takes some three hours from its flow to the end of its flat timing, and the final top starts after the final
lane, so the rest needs a session of its own, started early, with no other routing beside it. Every stage
restarts only where its inputs' content changed, so the partitions already built are kept.
