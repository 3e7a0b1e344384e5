============================
Partition clock tree: first
============================

``make bank-cts`` builds the partition's tree with the flow's builder and then
reads the SDC again on the built tree and repairs. The first attempt with 100 um
between buffers left three branch buffers driving 16 loads, over the kit's
fanout limit of 8, so the distance is 50 um. A delay cell sits at each record
macro input that misses its slow-corner hold (184 cells, 15.5 um from their pins
at the median). Figures from ``make bank-cts-report`` (placement parasitics):

.. list-table::
   :header-rows: 1

   * -
     - slow
     - fast
   * - insertion to flops, min / max
     - 1.983 / 2.769 ns
     - 0.958 / 1.614 ns
   * - insertion to SRAM clock pins, min / max
     - 2.329 / 2.679 ns
     - 1.156 / 1.346 ns
   * - spread of register clock arrivals
     - 0.786 ns
     - 0.656 ns
   * - setup WNS / TNS
     - +0.078 / 0
     - +0.882 / 0
   * - hold WNS / TNS
     - +0.053 / 0
     - +0.027 / 0

The spread sits inside the three clock-gated groups of 260 sinks in
``u_port`` (capture register and the two buffer entries). Dummy loads and
balanced levels changed nothing. The spread counts against the 0.7 ns skew
limit, which is judged flat over both levels and has not been run.
