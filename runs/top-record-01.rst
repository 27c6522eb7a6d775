.. ---------------------------------------------------------------------------
.. top-record-01.rst   Grade 1 top figures recorded again
.. ---------------------------------------------------------------------------

================================================
top-record-01: grade 1 top figures recorded again
================================================

The top's rows of ``runs/signoff.csv`` still held the figures of the 1.0
layout from before top-pins-01, which moved the top's supply pins and so its
layout. The record compared within its 2% of the period, so no run failed
on it, but the rows no longer described the released top.

On a machine with an empty build folder, both grade 1 levels were rebuilt
with ``make NUM_CORES=8`` (the partition to its views, the top to its views,
ECO 1). The partition was signed off first (``signoff run
signoff/dpd_channel.toml``, SIGNOFF PASS), so that the top's levels check had
its run, and then the top with ``--record`` (8 threads):

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The rows that changed are listed below.

=====================  ==============  ==============
Figure                 Before (1.0)    top-record-01
=====================  ==============  ==============
setup_slack_ns         0.043111        0.036263
hold_slack_ns          0.006323        0.012419
cell_area_um2          3077.6          3047.07
power_mw               113.361         113.192
wire_length_um         343834          343203
=====================  ==============  ==============

The new figures are those of top-pins-01 and of release 1.1, which the
rebuild gave again.
