Hold across the hierarchy in shift (top-14 to top-16)
=====================================================

check-flat-timing on top-11 with chan-7 missed hold in shift inside the
partitions, and on one AFE output in the functional modes:

::

   shift   slow  hold -0.201 (TNS -7.88)   u_ch0/u_read0/read_gray[2] to u_ch0/u_write0/u_read_sync/meta[2]
   shift   fast  hold -0.133
   func_a  fast  hold -0.016               afe_dac[7]

Cause
-----

Two effects added up. The partition had repaired its pointer crossings with
its two clock pins clocked together, while the top reaches its ``clk_mac``
pin about 1.2 ns after its ``clk_core`` pin so that the two trees' registers
meet, and over those separate clock paths the 5% derates took more than the
partition's margin. In shift the top made it worse: ``clk_scan`` reaches the
core tree through the test mux alone, while ``clk_a`` and ``clk_b`` pass the
rate mux first, so the core pin ran 0.62 ns further ahead of the MAC pin in
shift than in the functional modes (top-14, after the tree).

Fix
---

- The partition's constraints give the MAC clock the offset that the top
  delivers and 0.45 ns more hold uncertainty on the crossings (run record
  *SRAM clock pins and the scan clock's two pins*, chan-8).
- The top's balance step puts delay cells in front of every ``clk_scan``
  load of the test mux until a partition's two pins are as far apart in
  shift as in the functional modes: one ``sg13g2_dlygate4sd3_1``, which took
  the difference from 0.625 ns to -0.102 ns after the tree of top-15.
- The AFE outputs moved to their pins on a branch of their own (run record
  *AFE output window*).
- ``mac_data[14]`` to ``u_parser/word[14]`` (top-11: -0.0005 ns in shift)
  was not traced to a cause of its own. In top-16 sign-off's hold is met on
  every path in every mode (worst +0.036 ns), that one included.

Result
------

check-flat-timing on top-16 with chan-8 (both netlists and their SPEF,
slow and fast):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Hold across a partition boundary
   * - ``func_a`` slow / fast
     - +0.340 / +1.428
     - +0.122 / +0.033
     - +0.492 / +0.177
   * - ``func_b`` slow / fast
     - +0.627 / +1.715
     - +0.122 / +0.033
     - +0.492 / +0.177
   * - ``shift`` slow / fast
     - +0.331 / +2.966
     - +0.122 / +0.031
     - +0.493 / +0.177

The check reads one nominal extraction at both corners and the SRAMs' fast
view at -55 C, as its notes say.
