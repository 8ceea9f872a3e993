Interface
=========

This page is what a user of ``cvu_top`` sees at its ports and registers, and
what a user of ``cvu_tile`` sees at the tile's pins. It is written so that a
testbench can be built from it alone. Numbers that verification needs are
given here once. How the design meets them is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz in ``func`` and ``mbist``, 100 MHz in ``shift``.
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two outside the block. Every
       rising edge of ``axi_clk`` comes with a rising edge of ``clk``. In
       ``shift`` it runs at 100 MHz.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted for at least 16 ``clk`` cycles.
   * - ``axi_rst_n``
     - in
     - AXI reset, active low. Asserted for at least 8 ``axi_clk`` cycles.

Both resets may be asserted and released at any time, alone or together, and
in any cycle of ``clk``. Each is synchronised inside the block by two
registers in its own domain, so its effect starts two or three cycles of its
own clock after the pin falls and ends two or three cycles after the pin
rises.

While the core domain is in reset, ``in_ready`` and ``out_valid`` are low.
Scan test is the exception: the ports follow no protocol while ``test_mode`` is
high, and a reset that is still asserted takes effect again two or three
cycles after ``test_mode`` falls, because the synchronisers' own flops shift
too. A core reset:

- drops a partial tick, empties both x buffer banks and discards ingress
  beats after the reset up to and including the first beat with ``in_last``;
- ends a snapshot in progress without ``out_last`` and drops a requested one,
  and in both cases sets ``STATUS.SNAP_ABORT`` (a core reset whose ``rst_n``
  falls in the four cycles before the ``out_last`` beat is taken may let that
  beat leave and still set it);
- sets delta and mu to 0 and ``TICK_COUNT`` to 0, and re-seeds the dither
  generators;
- stops a March run, clears the tiles' fail flags and ``mbist_done``;
- clears the covariance memories to zero after it ends (128 cycles), before
  the first sweep or snapshot. The clear ends at most 140 ``clk`` cycles
  after ``rst_n`` rises.

The AXI registers (``CTRL``, the sticky ``STATUS`` bits and the
``MBIST_FAIL`` copies) keep their values through a core reset.

While the AXI domain is in reset, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. An AXI
reset returns every AXI register to its reset value, except that
``SNAP_BUSY`` and ``MBIST_BUSY`` keep following work of the core (Test and
modes), and abandons an access in flight. A write accepted after
``axi_rst_n`` falls may or may not take effect. The core domain goes on: a
sweep or snapshot in progress completes, and the next sweep samples
``CTRL.K`` at its reset value.

No reset creates an event in the other domain. A request or completion that
crosses between the domains is a toggle, and the receiver ignores the toggle
while either domain is in reset and takes its current value as the new
reference when both resets have ended. So a core reset never looks like a
finished March run to the AXI side, and an AXI reset never looks like a
snapshot request to the core.

Ingress stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``
     - in
     - Beat valid.
   * - ``in_ready``
     - out
     - Beat accepted in a cycle with ``in_valid`` and ``in_ready`` high.
   * - ``in_data[127:0]``
     - in
     - Eight returns. Return ``8b+e`` of a tick is ``in_data[16e+15:16e]`` of
       beat ``b``, as signed Q1.15.
   * - ``in_last``
     - in
     - High on the 16th and last beat of a tick.

A tick is 16 beats, 128 returns. The source must hold ``in_valid``,
``in_data`` and ``in_last`` stable until the beat is accepted. The block
accepts at most one beat every two cycles, and holds ``in_ready`` low while
both x buffer banks are in use (one swept and one full), while
``mbist_mode`` is high, and while the core is in reset.

Framing:

- After a core reset, beats are accepted and discarded, without setting
  ``STATUS.FRAME_ERR``, up to and including the first beat with ``in_last``.
- A tick whose ``in_last`` comes before its 16th beat is discarded at that
  beat. A tick without ``in_last`` on its 16th beat is discarded, and beats
  are discarded up to and including the next ``in_last``. Both set
  ``STATUS.FRAME_ERR``.
- A discarded tick changes no result.

A tick's sweep lasts 512 cycles. It starts at most 40 cycles after the tick's
last beat is accepted, or, when the block is busy then, at most 4 cycles after
the sweep or memory clear ahead of it ends, or at most 64 cycles after the
``out_last`` beat of a snapshot that held it back is taken.

With ``in_valid`` high all the time and ``out_ready`` high, a tick is taken
every 512 cycles (``Lanes = 4``), so ``FIGURE tick_cycles`` is 512 and must
not exceed 1,024.

Egress stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``out_valid``
     - out
     - Beat valid.
   * - ``out_ready``
     - in
     - Beat taken in a cycle with ``out_valid`` and ``out_ready`` high.
   * - ``out_data[127:0]``
     - out
     - Four scaled entries. Beat ``n`` carries row ``i = n / 32`` and columns
       ``j = 4(n mod 32) + e`` in ``out_data[32e+31:32e]``, ``e`` = 0 to 3.
   * - ``out_last``
     - out
     - High on beat 4,095.

``out_valid`` rises without waiting for ``out_ready``. ``out_valid``,
``out_data`` and ``out_last`` stay stable while ``out_valid`` is
high and ``out_ready`` is low. A stall loses and repeats nothing. With
``out_ready`` high, the 4,096 beats go out on 4,096 consecutive cycles
(``FIGURE snapshot_cycles``, first to last beat).

Each entry is a signed 32-bit number in Q2.30:

.. code-block:: text

   S_ij = ((32768 - delta) * C_ij + [i == j] * delta * mu + 16384) >>> 15

``>>>`` is an arithmetic shift (floor). ``C``, ``delta`` and ``mu`` are those
of the last completed tick. Before the first tick after a core reset every
entry is 0.

A snapshot is requested by ``COMMAND.SNAPSHOT``. It starts when no sweep is
in progress, and a sweep in progress completes first. If a sweep and a
snapshot could both start in the same cycle, the snapshot starts first.
Sweeps wait until the snapshot has read its last entry from the tiles, when
at most 21 of its beats are left to be taken, while ingress goes on filling
the free bank. The first beat leaves at most 96 cycles after the
``COMMAND`` write is accepted or, if a sweep is in progress then or starts in
the 10 cycles after, at most 96 cycles after that sweep ends. A snapshot requested after a core
reset, before the memory clear has ended, starts after the clear, and its
first beat leaves at most 96 cycles after the clear ends.

Update and sums
---------------

Returns ``x`` are signed Q1.15. Let ``p = x_i * x_j`` (signed, Q2.30) and
``C`` be the stored entry, signed 32-bit Q2.30, 0 after reset. Each tick
updates every entry once:

.. code-block:: text

   d     = p - C                                    (33 bits)
   C_new = p                                        if k = 0
   C_new = C + ((d + r) >>> k)                      if k = 1 to 15

``k`` is ``CTRL.K`` sampled at the start of the sweep. ``r`` is the dither, the
low ``k`` bits of a 16-bit linear feedback shift register of the lane that
updates the entry, taken before the register steps. Each lane ``l`` has its
own register ``s``:

.. code-block:: text

   seed after core reset : 16'hACE1 ^ (l * 16'h1111)
   step                  : s <= {s[14:0], s[15] ^ s[14] ^ s[12] ^ s[3]}

A register steps once for each entry its lane updates, and at no other time.
Lane ``l`` updates the entries with ``j mod 4 = l``. Within a tile the order is
row ``i`` ascending, then column ``j`` ascending, so lane ``l`` of every tile
takes its 512 updates of a tick in that order. Every tile starts from the
same seeds.

With ``h(v)`` the bits 31 to 16 of ``v`` as a signed 16-bit number, and
``sat(d)`` the 33-bit ``d`` saturated to a signed 32-bit range, each tick
gives:

.. code-block:: text

   S_dev = sum over all entries of h(sat(d))^2          (48 bits)
   S_off = sum over i != j of h(C_new)^2                (48 bits)
   trace = sum over i == j of C_new
   mu    = trace >> 7
   delta = 32768                                        if S_off = 0
   delta = min(32768, (S_dev << 15) / ((2^(k+1) - 1) * S_off))   otherwise

The division truncates. ``delta`` is unsigned Q1.15 (32768 is 1.0) and ``mu``
is Q2.30.

AXI4-Lite slave
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - Write address.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - Write data.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - Write response.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - Read address.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out, in, out, out
     - Read data.

All are in the ``axi_clk`` domain. The slave takes one write and one read at
a time. It accepts a write when both ``s_axi_awvalid`` and ``s_axi_wvalid``
are high, with ``s_axi_awready`` and ``s_axi_wready`` high together for one
cycle. The master must not wait for ``s_axi_awready`` before it raises
``s_axi_wvalid``. Once the response to the access before has been taken, the
slave accepts every access within 100 ``axi_clk`` cycles and answers it
within 100 cycles after that. A write and a read accepted in the same cycle
are independent, and the read returns the value from before the write. Address
bits 1 and 0 are ignored. A write changes only the bytes whose ``s_axi_wstrb``
bit is set.

Responses are ``OKAY`` (0) or ``SLVERR`` (2). A write answered with
``SLVERR`` has no effect, and a read answered with ``SLVERR`` returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4356_5501
     - Constant.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0006
     - [3:0] ``K``, the decay shift ``k``. Other bits read 0. A write
       reaches the core at most 10 ``clk`` cycles after it is accepted, so a
       sweep that starts 10 or more cycles later uses the new ``K``.
   * - 0x008
     - ``COMMAND``
     - WO
     - 
     - [0] ``SNAPSHOT``: request one snapshot. [1] ``MBIST_START``: start a
       March run. Bits 31:2 are ignored. Reads 0. A write reaches the core
       at most 10 ``clk`` cycles after it is accepted.
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``FRAME_ERR``, sticky, write 1 to clear, set at most 16 ``clk``
       cycles after the beat that makes the error is accepted. [1]
       ``SNAP_ABORT``, sticky, write 1 to clear. [2] ``SNAP_BUSY``: a
       snapshot is requested or streaming. It falls at most 16 ``clk`` cycles
       after the ``out_last`` beat is taken. [3] ``MBIST_BUSY``: a run is in
       progress. [4] ``MBIST_DONE``: the flags of a finished run have been
       copied since the last start. [5]
       ``MBIST_FAIL``: any of the 72 copied flags. [6] ``CORE_RESET``: the
       core domain is in reset.
   * - 0x010
     - ``TICK_COUNT``
     - RO, core
     - 0
     - Completed ticks since the core reset, modulo 2^32. A tick is
       completed, in this register and in ``DELTA`` and ``MU``, at most 96
       ``clk`` cycles after its sweep ends.
   * - 0x014
     - ``DELTA``
     - RO, core
     - 0
     - [15:0] delta of the last completed tick.
   * - 0x018
     - ``MU``
     - RO, core
     - 0
     - mu of the last completed tick.
   * - 0x020
     - ``MBIST_FAIL0``
     - RO
     - 0
     - Fail flags 0 to 31.
   * - 0x024
     - ``MBIST_FAIL1``
     - RO
     - 0
     - Fail flags 32 to 63.
   * - 0x028
     - ``MBIST_FAIL2``
     - RO
     - 0
     - [7:0] fail flags 64 to 71.

Fail flag ``9t + m`` belongs to tile ``t`` (``u_tile_t``) and its memory ``m``:
``m`` = 0 to 7 are the covariance memories ``u_cmem0`` to ``u_cmem7``, and 8
is the x buffer ``u_xmem``.

Access outcomes:

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - Any address not in the table
     - ``SLVERR``.
   * - A write to ``ID``, ``TICK_COUNT``, ``DELTA``, ``MU`` or ``MBIST_FAILn``
     - ``SLVERR``.
   * - A read of ``TICK_COUNT``, ``DELTA`` or ``MU`` while the core is in reset
     - ``SLVERR``.
   * - ``COMMAND`` with ``SNAPSHOT`` set while the core is in reset,
       ``mbist_mode`` is high, or ``SNAP_BUSY`` is set
     - ``SLVERR``, no effect.
   * - ``COMMAND`` with ``MBIST_START`` set while the core is in reset,
       ``mbist_mode`` is low, or ``MBIST_BUSY`` is set
     - ``SLVERR``, no effect.
   * - ``COMMAND`` with both bits set
     - ``SLVERR``, no effect.
   * - ``COMMAND`` with neither bit set
     - ``OKAY``, no effect.
   * - ``COMMAND`` whose byte 0 strobe is clear, whatever its data and the
       block's state
     - ``OKAY``, no effect.
   * - A write to ``STATUS``
     - ``OKAY``. Bits 0 and 1 written as 1 (with their strobe) are cleared.
       An event in the same cycle wins over the clear.
   * - A write to ``CTRL`` during a sweep
     - ``OKAY``. The sweep in progress keeps its ``k``.

Test and modes
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - Scan test. Changes only while both resets are asserted and in
       effect, from 8 ``clk`` cycles after both pins fall, and both stay
       asserted for their minimum lengths after it settles.
   * - ``scan_en``
     - in
     - Shift enable. Held low while ``test_mode`` is low. While ``test_mode``
       is high it may change between shift and capture. A shift moves every
       register, so a reset clears the block only if ``scan_en`` is low for
       the reset's whole minimum length.
   * - ``mbist_mode``
     - in
     - Memory BIST. Changes only while ``rst_n`` is asserted and in effect,
       from 8 ``clk`` cycles after the pin falls, and ``rst_n`` stays
       asserted for its minimum length after it settles.
   * - ``scan_in[TopChains-1:0]``, ``scan_out[TopChains-1:0]``
     - in, out
     - Scan chains, listed in the chain map. ``scan_out`` is low in RTL; the
       chains are stitched in the layout.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``axi_clk`` 500 MHz
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` 1.0 GHz, ``axi_clk`` 500 MHz
   * - ``shift``
     - 1
     - 1 (0 to capture)
     - 0
     - both 100 MHz

In ``mbist`` mode a write of ``COMMAND.MBIST_START`` runs March C- over all 72
memories at once. ``STATUS.MBIST_BUSY`` rises at once and falls at the end,
when ``STATUS.MBIST_DONE`` rises and the 72 flags are copied into
``MBIST_FAIL0`` to ``MBIST_FAIL2``. A run takes at most 50,000 ``clk`` cycles
(``FIGURE mbist_cycles``, from the accepted write to ``MBIST_DONE``). The
copies and ``MBIST_DONE`` are kept through the core reset that returns the
block to ``func``. A new start clears them. A core reset during a run ends
it with ``MBIST_DONE`` low and the copies unchanged. An AXI reset clears the
copies and ``MBIST_DONE`` but does not stop a run in progress. A run that ends
while the AXI domain is in reset leaves ``MBIST_DONE`` low and the copies 0.
``SNAP_BUSY``
and ``MBIST_BUSY`` also follow a snapshot or run that was started before an
AXI reset, until it ends.

Tile pins
---------

``cvu_tile`` has no parameter overrides and is the same in all eight places.
Every input is registered at the tile's edge, and every output comes from a
register. All pins are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock, and the core reset already synchronised by the top.
   * - ``tile_id[2:0]``
     - in
     - Static tile number ``t``. The tile owns rows ``16t`` to ``16t+15``.
   * - ``bc_valid``, ``bc_data[63:0]``, ``bc_last``
     - in
     - Broadcast word: returns ``4w`` to ``4w+3`` of word ``w`` (0 to 31) in
       ``bc_data[16e+15:16e]``. Words go into the free x buffer bank, and the
       tile keeps its own 16 returns. ``bc_last`` with word 31 completes the
       bank. ``bc_last`` with an earlier word abandons the partial tick: the
       tile drops the words so far and goes on filling the same bank from
       word 0. A bank takes words again once its sweep's ``sum_valid`` has
       been sent.
   * - ``ctl_sweep``, ``ctl_clear``, ``ctl_k[3:0]``
     - in
     - ``ctl_sweep``: one-cycle start of a sweep with its ``k``, over the
       oldest filled bank that has not been swept. Banks are swept in the
       order they were filled, starting with bank 0 after a reset.
       ``ctl_clear``: one-cycle start of the clear of the covariance
       memories (128 cycles). ``ctl_sweep`` and ``snap_req`` may follow it
       after 136 cycles at the earliest.
   * - ``snap_req``, ``snap_row[3:0]``, ``snap_col[4:0]``
     - in
     - Read of local row ``snap_row``, columns ``4*snap_col`` to
       ``4*snap_col+3``.
   * - ``snap_valid``, ``snap_data[127:0]``
     - out
     - The four entries, after a fixed latency, in the order of ``out_data``.
   * - ``sum_valid``, ``sum_dev[47:0]``, ``sum_off[47:0]``, ``sum_trace[35:0]``
     - out
     - One-cycle pulse with the tile's sums of a finished sweep.
   * - ``mbist_mode``, ``mbist_start``
     - in
     - BIST mode, and a one-cycle start.
   * - ``mbist_done``, ``mbist_fail[8:0]``
     - out
     - High from the end of a run to the next start or reset. Sticky flags,
       bit ``m`` as in the flag numbering above.
   * - ``test_mode``, ``scan_en``, ``scan_in[TileChains-1:0]``,
       ``scan_out[TileChains-1:0]``
     - in, in, in, out
     - Scan, as at the top.
