Clarence-PDM interface
======================

The macro ``pdm_top`` has a sample input on the south edge, a sample output on the north edge,
and AHB-Lite, clocks, resets and test on the west edge. Number formats, the stages behind
each port and the loops are specified in the Clarence-PDM specification.

Ports of pdm_top
----------------

=================  =====  ======  =========================================================
port               width  dir     function
=================  =====  ======  =========================================================
``clk``            1      in      compute clock, 941 ps
``rst_n``          1      in      compute reset, active low, asynchronous to both clocks
``in_data``        512    in      16 samples, sample ``j`` at ``32*j +: 32``
``in_valid``       1      in      the word on ``in_data`` is valid
``out_data``       512    out     16 corrected samples, same layout
``out_valid``      1      out     the word on ``out_data`` is valid
``hclk``           1      in      fabric clock, 2.5 ns, asynchronous to ``clk``
``hresetn``        1      in      fabric reset, active low, deasserted in step with ``hclk``
``hsel``           1      in      AHB-Lite slave select
``haddr``          12     in      byte address
``htrans``         2      in      transfer type
``hwrite``         1      in      write
``hsize``          3      in      transfer size
``hwdata``         32     in      write data
``hready``         1      in      previous transfer complete
``hrdata``         32     out     read data
``hreadyout``      1      out     always 1
``hresp``          1      out     always 0 (OKAY)
``scan_en``        1      in      scan shift enable
``test_mode``      1      in      test mode, holds internal resets inactive
``scan_in``        48     in      scan chain inputs
``scan_out``       48     out     scan chain outputs, 0 unless ``test_mode``
=================  =====  ======  =========================================================

There is no back-pressure on either sample bus. A word is taken at every edge of ``clk``. An
output word is valid only if every input word that supplies one of its samples was valid and,
at its read, the offset did not change, the compute domain had applied a register transfer
since its reset and acquisition was not running. Every valid word has the tone removed at the
phase of its own samples, also right after a change of the offset or of ``TONE_STEP``.

Ports of pdm_tile
-----------------

=====================  ========  ===  =====================================================
port                   width     dir  function
=====================  ========  ===  =====================================================
``clk``                1         in   compute clock
``rst_n``              1         in   registered compute reset from the top, active low
``scan_en``            1         in   scan shift enable
``test_mode``          1         in   test mode, masks ``rst_n``
``scan_in``            5         in   scan chain inputs
``scan_out``           5         out  scan chain outputs
``tile_index``         3         in   position ``k``, tied at the top
``in_data``            256       in   own lanes in bits 63:0, outer tiles' lanes above
``in_valid``           1         in   valid flag of the word
``coef_matrix``        8 * CW    in   ``C11``, ``C12``, ``C21``, ``C22``, real part first, from bit 0
``coef_tone``          2 * CW    in   ``T``, real part in the low ``CW`` bits
``coef_phase``         16        in   lane-0 tone phase of the word launched with the load
``coef_step``          16        in   tone step ``F`` of that word
``coef_load``          1         in   load strobe, high after each bundle and phase load, and in reset
``pass_data``          192       out  ``in_data[255:64]``, to the next tile outward
``pass_valid``         1         out  ``in_valid``
``pass_coef_matrix``   8 * CW    out  ``coef_matrix``
``pass_coef_tone``     2 * CW    out  ``coef_tone``
``pass_coef_phase``    16        out  ``coef_phase``
``pass_coef_step``     16        out  ``coef_step``
``pass_coef_load``     1         out  ``coef_load``
``out_data``           64        out  results of lanes ``2k`` (bits 31:0) and ``2k+1``
``out_valid``          1         out  valid flag of ``out_data``
=====================  ========  ===  =====================================================

The pass outputs are wires through the tile with buffers only. The top ties the inputs that
no tile drives (``in_data[255:192]`` of all but the innermost tiles) to 0, and uses the
``out_valid`` of tile 7.

AHB-Lite slave
--------------

The slave has no wait states and never responds with an error. A transfer is taken in its
address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE and BUSY transfers
are ignored. A write lands at the end of its data phase. A read returns the register as it
stands at the start of its data phase, so it sees a write in the data phase just before it.
Byte and halfword writes change only the addressed lanes, little-endian by ``haddr[1:0]``.
Sizes above a word are taken as a word. Addresses outside the table read as 0 and ignore
writes. ``hrdata`` is 0 outside a read data phase. A halfword write takes its lanes from
``haddr[1]``. ``haddr[11:6]`` must be 0 for a register to be selected.

Registers
---------

=======  ==============  ====  ==========  ==============================================
offset   name            type  reset       fields
=======  ==============  ====  ==========  ==============================================
0x00     ``ID``          RO    0x50444D32  identification, 0x50444D31 in release 1.1
0x04     ``CTRL``        RW    0x00000003  [0] ``LOOP_EN``, [1] ``TRACK_EN``,
                                           [8] ``ACQUIRE``, [9] ``RESTART`` (commands)
0x08     ``TONE_STEP``   RW    0x00000400  [15:0] ``F``
0x0C     ``AVERAGE``     RW    0x00000806  [3:0] ``AVG_SHIFT``, [11:8] ``LOOP_AVG_SHIFT``
0x10     ``GAIN``        RW    0x00000414  [4:0] ``MU_SHIFT``, supported from 15 up for
                                           a pilot within the tone's range of 32 LSBs,
                                           [11:8] ``LOOP_INTERVAL``
0x14     ``OFFSET``      RW    0x00000000  [10:0] offset override and start of acquisition
0x18     ``DRIFT``       RW    0x00000000  [15:0] ``DRIFT_LIMIT``, 0 turns the alarm off
0x20     ``STATUS``      RO    0x00000000  [10:0] ``D``, [16] ``ACQUIRING``, [17] ``LOCKED``,
                                           [18] ``TIMEOUT``, [19] ``CONFIGURED``, set
                                           once a transfer has been applied since the
                                           compute reset (a fabric reset alone leaves
                                           it), [20] ``DRIFT``
0x24     ``TONE``        RO    0x00000000  [15:0] ``T`` real, [31:16] ``T`` imaginary,
                                           sign-extended
0x28     ``PHASE``       RO    0x00000000  [15:0] ``psi``, [31:16] ``Im(Mr)[31:16]``
=======  ==============  ====  ==========  ==============================================

Unlisted bits read as 0. The command bits read as 0. Writing 1 to a command bit makes it
pending, which takes a write that includes byte lane 1 of ``CTRL``. ``OFFSET`` stores its 11
bits as written, and values above 2,000 apply as 2,000. A pending command goes with the next transfer and is then cleared, so two commands
before one transfer act once. ``AVG_SHIFT`` and ``LOOP_AVG_SHIFT`` above 12 act as 12.

Smaller ``MU_SHIFT`` values are not supported, because they can drive the inverse Jones matrix
out of SU(2) for good (Clarence-PDM specification, LMS step). ``AVG_SHIFT`` 7 and above suit the
override only: the tone averages then delay the estimate by more than the offset can make up
(Clarence-PDM specification, Delay loop).

``DRIFT`` is new in release 1.2, which also changes ``ID`` and adds ``STATUS[20]``. ``DRIFT``
sets when the residual that ``PHASE`` shows exceeds ``DRIFT_LIMIT`` while the loop is locked,
and clears when acquisition starts, when a transfer with ``LOOP_EN`` clear is applied and with
the compute reset. The rule and its edge cases are given in the Clarence-PDM specification
(Drift alarm). Firmware can tell the releases apart by ``ID``. In release 1.1 the word at 0x18
reads as 0 and ignores writes.

Register transfer
-----------------

Every write to ``CTRL``, ``TONE_STEP``, ``AVERAGE``, ``GAIN``, ``OFFSET`` or ``DRIFT`` marks the
shadows changed, whatever its byte lanes and even if no field changes. At an edge of ``hclk`` at which ``req`` equals the synchronized ``ack``, the
synchronized compute reset is low, and the shadows are marked changed, a command is pending or
a forced transfer is due, the bank takes the shadows and the pending commands as they stand
before the edge, ``req`` toggles, and the marks clear. A write at the same edge marks the
shadows changed again, and a command written at that edge stays pending for the next transfer.

The compute side applies a bank at the first edge of ``clk`` at which the synchronized ``req``
differs from ``ack``. All fields take effect at that edge:

* ``F``, the shifts, the gain, ``TRACK_EN`` and ``DRIFT_LIMIT`` are used from the next edge on;
* ``RESTART`` sets ``(a, b)`` to ``(1, 0)`` at that edge, in place of an LMS result at the
  same edge;
* ``ACQUIRE``, and the first bank after the compute reset or after the compute side saw a
  fabric reset, start acquisition when ``LOOP_EN`` is
  set: ``D`` takes ``OFFSET``, the step timer, the decision count and the reversal count
  restart, and ``LOCKED``, ``TIMEOUT`` and ``DRIFT`` clear;
* with ``LOOP_EN`` clear, ``D`` takes ``OFFSET``, acquisition stops and ``DRIFT`` clears.

A write during a transfer in flight changes only the shadow. The compute side receives it with
the next transfer, which starts once the acknowledge is back. Several writes to one register
before that transfer leave only the last value. An ``OFFSET`` write while the loop steps has
no effect on ``D`` until an ``ACQUIRE`` command, or until ``LOOP_EN`` is cleared.

Status snapshot
---------------

The compute side loads a snapshot at each edge at which ``sreq`` equals the synchronized
``sack``, from the values that stand before that edge, and toggles ``sreq``. The fabric side
copies a complete snapshot into ``STATUS``, ``TONE`` and ``PHASE`` at each edge at which the
synchronized ``sreq`` differs from ``sack``. While it sees the compute reset it holds ``sack``
at 0 and keeps its copy. A status read while a snapshot arrives returns either the old or the
new snapshot, whole, never a mix of the two. ``TONE`` is ``T`` of the bundle in the launch
register, and ``PHASE`` holds ``psi`` and the residual. ``DRIFT`` travels in the same snapshot as
``LOCKED`` and the residual.

Resets
------

=====================================  =================================================
event                                  outcome
=====================================  =================================================
``rst_n`` alone                        compute control, ``DRIFT`` and the synchronizers of
                                       ``req`` and ``sack`` cleared; shadows kept; a forced
                                       transfer follows the reset and restarts acquisition
``hresetn`` alone                      shadows and status copy to reset values, pending
                                       commands and the synchronizers of ``ack`` and
                                       ``sreq`` cleared; the forced transfer applies the
                                       reset values and restarts acquisition
``rst_n`` during a register transfer   the transfer is dropped; the forced transfer after
                                       the reset carries the shadows, whole
``hresetn`` during a transfer          the bank is held, so the compute side applies either
                                       nothing or the whole bank; then the forced transfer
both together                          as after power-up
``test_mode`` rising during ``rst_n``  the reset ends at the next edge at both levels, with
                                       the outputs that the Clarence-PDM specification gives
                                       under Resets; a compute reset with ``test_mode`` low
                                       must follow
an access in the first ``hclk`` cycle  taken and completed
after ``hresetn`` rises
=====================================  =================================================

The minimum lengths are 24 cycles of ``clk`` and 8 of ``hclk`` for ``rst_n``, and 8 cycles of
``hclk`` and 24 of ``clk`` for ``hresetn``.
