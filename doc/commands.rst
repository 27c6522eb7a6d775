.. ---------------------------------------------------------------------------
.. commands.rst   Make commands of the build, sign-off and checks, by part
.. ---------------------------------------------------------------------------

##########################
Sfax-DPD Commands
##########################

.. sectnum::
   :depth: 2

=============
Main commands
=============

The main commands are listed in the README, section Building and testing:
the test command ``make ci``, the partition and the top to GDS, the release
``make signoff``, the sign-off of each part alone (``make signoff-revb``,
``make signoff-eco2``, ``make signoff-grade2``, ``make signoff-mb``) and
the hand-off views of each part. The commands below are the others. Every
generated file goes to ``build/``, which is never committed.

======================
Grade 1, 1.0 and ECO 1
======================

The commands of release 1.0 and of ECO 1 (release 1.1) are listed below.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco1-source``
     - the 1.0 sources copied to ``build/eco1/src`` with the patches of
       ``eco/`` applied
   * - ``make eco1-views``
     - ECO 1 on the routed 1.0 partition: synthesis of the patched RTL, cone
       copy, incremental route, final stage and views
   * - ``make eco1-top``
     - the top's 1.0 layout written again with the ECO partition merged into
       its GDS
   * - ``make eco1-checks``
     - the project's own checks on the patched RTL and the ECO's netlists and
       sign-off outputs
   * - ``make handoff``
     - both levels and ECO 1 built, then ``make handoff-views`` (release 1.1)

===============================
Grade 1, revision B and ECO 2
===============================

The commands of revision B (release 1.4) and of ECO 2 (release 1.5) are
listed below.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make GRADE=revb LEVEL=dpd_channel final dpd_channel-hold-eco
       channel-views``
     - grade 1 revision B partition to GDS, its hold ECO and its views, in
       ``build/revb`` (the top: ``LEVEL=dpd_top final dpd_top-hold-eco
       views``, whose hold ECO starts from the recovery pass
       ``top-recover``)
   * - ``make revb-idle-check``
     - the idle monitors of revision B's clock gates and SRAMs, with both bad
       inputs
   * - ``make eco2-views``
     - ECO 2 on revision B's routed levels, into ``build/eco2``; ``make
       eco2-spare-tables`` and ``make eco2-picture`` write its datasheet
       tables and pictures

=============
Speed grade 2
=============

The commands of speed grade 2 are listed below.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make GRADE=2 LEVEL=dpd_channel final channel-views``
     - grade 2 partition to GDS and its views, in ``build/grade2``
   * - ``make GRADE=2 LEVEL=dpd_top final views``
     - grade 2 top to GDS, with its port-path ECO (``top-eco``), as released
   * - ``make GRADE=2 port-eco-views``
     - the register port ECO on grade 2's routed top, from its patched
       sources in ``build/grade2/dpd_top_port/src``, and its views in
       ``build/grade2/dpd_top_port/views``; ``make GRADE=2
       port-eco-checks`` runs the top's own checks on it
   * - ``make GRADE=2 closing-clock CLOSING_PERIOD=693.0``
     - the grade 2 top's port-path ECO and the flat timing at another
       ``dsp_clk`` period, in ``build/grade2/closing``

=======================
Multi-band derivative
=======================

The commands of the multi-band derivative are listed below.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make GRADE=mb LEVEL=dpd_channel final dpd_channel-hold-eco
       channel-views``
     - the derivative's partition to GDS, its hold ECO and its views (the
       top: ``LEVEL=dpd_top final dpd_top-hold-eco views``)
   * - ``make bench-mb``, ``make bench-cases-mb``, ``make idle-check-mb``
     - the derivative's top bench and coverage; its bench tests on their bad
       inputs; the idle monitors on its sources
   * - ``make GRADE=mb handoff-views``
     - the derivative's hand-off in ``build/mb/handoff``, from the views
       after each level's hold ECO
   * - ``make GRADE=mb integration-tables MB_RUN=RUN MB_COMMIT=COMMIT``
     - the tables of the integration datasheet's section Multi-band
       derivative, with the run and commit of the layouts in each header
   * - ``make GRADE=mb LEVEL=dpd_channel check-floorplan-def-cases``
     - the floorplan cases on the final DEF, each object found by query
   * - ``make GRADE=mb breakdown BREAKDOWN_LEVEL=dpd_channel
       BREAKDOWN_SDC=constraints/dpd_channel.mb``
     - cells, area, power and hold chains by class of the derivative's
       partition sign-off run (the top: ``BREAKDOWN_LEVEL=dpd_top
       BREAKDOWN_SDC=constraints/dpd_top``)

===========================
Checks, readings and tables
===========================

The commands of the project's own checks, their failing cases, the
readings and the datasheet tables are listed below.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make LEVEL=dpd_channel check-floorplan-routed CHECK_DEF=FILE
       [FLOORPLAN_NONSCAN=LIST]``
     - the partition's floorplan and scan check on a final DEF
       (``check-floorplan-routed-case`` and ``check-floorplan-spare-case``
       run its failing cases)
   * - ``make breakdown BREAKDOWN_LEVEL=dpd_channel
       BREAKDOWN_RUN=build/signoff/dpd_channel_eco1``
     - cells, area and power of a signed-off level by class, and its hold
       buffer chains by path class
   * - ``make LEVEL=dpd_channel spare-check SPARE_DEF=FILE``
     - the spare cell check on a DEF (``spare-check-case`` runs its failing
       case)
   * - ``make handoff-write-case``
     - the hand-off writer sent to a missing folder, which must fail
   * - ``make bench-case BENCH_EDIT=tests/cases/NAME.sed``
     - one testbench run on a copy of the bench edited by a bad input, which
       must fail
   * - ``make bench-fb-complete-case``
     - the schedule bench on a copy of the RTL whose feedback capture keeps
       its completion flag over a new capture command, which must fail on
       the correlation time and on the results
   * - ``make integration-tables``
     - the generated tables of the integration datasheet in ``doc/``
       (``pin-order``, ``grid-note``, ``clock-insertion``, ``scan-table``)
