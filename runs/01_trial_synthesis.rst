=============================================
Run 01: trial synthesis at 3, 4 and 5 engines
=============================================

The first synthesis of the whole RTL counted cells at every allowed engine count, to choose ``ENGINES``. It ran
``make trial THREADS=4`` on commit 0060d12, at SS 0.63 V 100 C with the project's synthesis script, before scan and
layout.

1. Result
=========

The totals are given below. The per-unit tables are in the synthesis report of each count.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - cells
     - flops
     - cell area (um2)
     - SLVT share
     - SRAMs
     - throughput (Gb/s)
   * - 3
     - 54,781
     - 13,637
     - 8,341
     - 2.7%
     - 6
     - 2.4
   * - 4
     - 76,712
     - 17,864
     - 11,326
     - 3.3%
     - 8
     - 3.2
   * - 5
     - 94,584
     - 22,167
     - 14,206
     - 3.2%
     - 10
     - 4.0

Excerpt of the report at three engines:

.. code-block:: text

   unit          cells   flops   area um2      RVT      LVT     SLVT  macros
   input         11402    2379     1694.8     9557     1552      293       0
   store          6271    2498     1188.9     6239       13       19       3
   engine 0      11832    2748     1733.8    10505      837      490       1
   ...
   total         54781   13637     8341.1    49205     4111     1465       6

2. Diagnosis
============

The plan estimated 56,500 cells at four engines. Two units are larger than planned. The input unit computes 14
squared metrics for every position, at ``ENGINES`` positions a cycle, and comes to about 11,400 cells at three engines
against the plan's 5,800 at four. Each window engine comes to about 11,700 cells and 2,750 flops against 8,300 and 1,100,
mostly in pipeline registers of the soft output and the correlator (the forward-metric word, the lane register, the
read-out hold and the event word are 224, 224, 224 and 142 flops).

3. Decision
===========

``ENGINES`` is set to 3. Its placed count, with scan and repair, will lie near 60,000 cells, nearer to the customer's
50,000 than four engines (about 85,000). The block then carries six SRAMs and delivers 2.4 Gb/s, the lower end of the
range that the statement of work accepts. The design was neither padded nor cut to approach the estimate.
