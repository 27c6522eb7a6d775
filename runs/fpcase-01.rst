.. ---------------------------------------------------------------------------
.. fpcase-01.rst   The derivative's keep-out case on any memory of the pins' edge
.. ---------------------------------------------------------------------------

==========================================================================
fpcase-01: keep-out case found on the edge of the register bus pins
==========================================================================

1. What changed
===============

The keep-out case of ``tests/cases/floorplan_def_case_mb.py`` took the
memory at the die's south-west corner, so it served the derivative's
floorplan only. It now finds the edge on which the register bus pins stand
(from their orientation, all on one edge or an error), takes every memory
whose box touches that edge, and moves the bus pin with the shortest way
along the edge onto the track nearest a memory's middle.

2. What ran
===========

On the clone of release-1.6 (commit ``9934422`` with this script copied in),
``make GRADE=mb BUILD_ROOT=build/mb LEVEL=dpd_channel NUM_CORES=8
check-floorplan-def-cases`` on the mb-02 partition DEF:

.. code-block:: text

   pin_in_keepout: rb_req moves along the south edge from 37.116 to 16.620 um,
     the M5 track nearest the middle of u_coef_bank/u_sram/u_macro
     (fakeram7_256x256, 0.000 to 33.250 um)
   PASS pin_keepouts  349 signal pins, 0 inside the keep-outs of 2 memories   (unedited)
   FAIL pin_keepouts  349 signal pins, 1 inside the keep-outs of 2 memories:
     rb_req (16.62, 0.04) by fakeram7_256x256
   check_floorplan: FAIL (1 checks)
   FLOORPLAN KEEPOUT CASE PASS: the check failed on floorplan_pin_in_keepout
   FLOORPLAN FILL CASE PASS, FLOORPLAN HOLD CHAIN CASE PASS

The script alone, with the derivative's flow settings and the 64x256's LEF
added, on revision B's partition DEF of the same clone, whose bank stands
above the south edge:

.. code-block:: text

   pin_in_keepout: rb_rdata[31] moves along the south edge from 31.980 to
     160.140 um, the M5 track nearest the middle of u_capture/u_sram/u_macro
     (fakeram_256x128, 151.760 to 168.480 um)

and on a copy of that DEF with the capture SRAM moved 8.64 um north:

.. code-block:: text

   error: pin_in_keepout: no memory touches the south edge, where the register bus pins stand
   (exit status 1, no edit written)

3. Not done
===========

The floorplan check was not run on revision B's edited DEF: revision B's
make has no DEF cases, and the script was run there by hand.
