Runs
====

One row for each flow run that decided something. Timing is at ss_100C_1v60 after placement with
ideal clocks, 5% derate and 375 ps setup uncertainty. Overflow and DRC count need global and
detailed routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS ss / ff (ns)
     - overflow
     - DRC
     - cells
     - record
   * - place-1
     - working tree before 8d2baf5
     - placement
     - -23.69
     - -9,046
     - +0.35 / +0.07
     - not routed
     - not routed
     - 52,328
     - place-1.rst
   * - place-2
     - working tree between 8d2baf5 and adc6cb8
     - placement
     - -23.10
     - not kept
     - not kept
     - not routed
     - not routed
     - 50,155 (synthesis of adc6cb8's loop)
     - place-2.rst
   * - place-3
     - clean clone of 24511b1
     - placement
     - -9.52
     - -5,054
     - +0.23 / +0.03
     - not routed
     - not routed
     - 68,208 (84,248 placed)
     - place-3.rst
   * - place-4
     - 34b12e5 with the wider core, half-select placement and fanout trees
     - placement
     - -7.16
     - -2,282
     - +0.27 / +0.05
     - not routed
     - not routed
     - 91,525
     - place-4.rst
