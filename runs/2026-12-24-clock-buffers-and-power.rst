Clock buffers and load power
============================

``make power-loads`` on the chip of the second full sign-off run (commit
``8258679``'s flow, every clock buffer a ``sg13g2_buf_16``) and on a probe
built by ``make views BUILD_DIR=build/erding_lrc_pwr`` from the tree of
commit ``57973e6`` with ``CTS_BUF_LIST="sg13g2_buf_2 sg13g2_buf_4
sg13g2_buf_8" CTS_ROOT_BUF=sg13g2_buf_8 CTS_BUF_DISTANCE=120``. Typical
corner, one frame of 3,584 cycles of each bench run, extracted parasitics.

.. code-block:: text

   mW                  buf_16 tree              buf_2 to buf_8 tree
                    total  cells  SRAM       total  cells  SRAM
   workload        45.152 24.384  7.154      41.247 20.484  7.154
   idle            17.370  6.196  0.002      16.408  5.242  0.002
   partial         27.727 13.252  2.386      25.620 11.148  2.386

   idle standard-cell power / full load      25.4%    25.6%   (limit 15%)
   partial-load core power / full load       49.6%    49.0%   (limit 40%)

The smaller buffers take 16% off the standard-cell power at full load and
15% at idle, so the ratios stay where they were. In the probe's idle run
the clock network draws 3.73 mW and the flops' clock pins 1.42 mW of the
5.24 mW: the trunk runs free to every clock gate at the root of a group of
registers, and 183 core flops, the link domain and the TAP are not gated.
The smaller buffers are kept, for the lower power, and the clock slew at
typical stayed under 150 ps after the tree.

What the ratios call for is a clock gate near the root that stops the
trunk to the group, capture and binner gates while no frame runs, an RTL
change after freeze; both limits stay open in ``signoff/pending``.

The probe's ECO rounds ended at +0.102 ns setup at slow and +0.006 ns
hold at fast in the flow's own analysis; it was not signed off.
