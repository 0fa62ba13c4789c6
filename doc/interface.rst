Interface
=========

tahoma-drnea is driven by a solver through two 128-bit valid/ready streams and configured through a request/acknowledge register port. Everything on the streams and the compute logic runs on ``clk``. The register port runs on ``cfg_clk``, which is asynchronous to ``clk``.

Values are signed Q8.16 (24 bits, 16 fraction bits) unless a table says otherwise. A value that is carried in a wider field is sign-extended on output and only its low 24 bits are read on input.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - compute domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration domain reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - input beat accepted when ``in_valid`` and ``in_ready`` are high at a rising edge
   * - ``in_data``
     - in
     - 128
     - clk
     - input beat
   * - ``out_valid``
     - out
     - 1
     - clk
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - clk
     - output beat taken when ``out_valid`` and ``out_ready`` are high at a rising edge
   * - ``out_data``
     - out
     - 128
     - clk
     - output beat
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - register request, held high until ``cfg_ack`` is seen high
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - 1 for a write, held while ``cfg_req`` is high
   * - ``cfg_addr``
     - in
     - 16
     - cfg_clk
     - byte address, held while ``cfg_req`` is high
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - write data, held while ``cfg_req`` is high
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - clk, cfg_clk
     - chain inputs (chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``)
   * - ``scan_out``
     - out
     - 9
     - clk, cfg_clk
     - chain outputs

A beat is transferred on a rising edge of ``clk`` at which both valid and ready are high. The sender must hold a beat and its valid until it is transferred. ``in_ready`` may fall without a transfer. ``out_valid`` never falls without a transfer, except by reset.

Input messages
--------------

Every message starts with a header beat whose bits 127:124 give its type.

.. list-table:: Header beat fields
   :header-rows: 1

   * - Type
     - Bits
     - Field
   * - 1 (load)
     - 120
     - context (0 or 1)
   * -
     - 111:104
     - first word address in the context's link memory
   * -
     - 103:96
     - word count, 1 to 255 (0 is taken as 1)
   * - 2 (pass)
     - 120
     - context
   * -
     - 116:112
     - link count, 1 to 24
   * -
     - 108:104
     - first column, 0 to 23
   * -
     - 99:96
     - column count, 1 to 12
   * -
     - 15:0
     - tag, returned in the result header

Bits not listed are ignored. A header of any other type is dropped, and sets ``ERROR.bad_message``.

A load header is followed by ``ceil(count / 2)`` data beats. Data beat ``k`` carries word ``first + 2k`` in bits 63:0 and word ``first + 2k + 1`` in bits 127:64. When the count is odd, bits 127:64 of the last beat are ignored. Word addresses wrap at 256. A load takes at most one data beat every two cycles, with or without a pass running.

A pass header enters the pass queue, which holds one pending pass besides the running one. A pass header that finds a pass pending is taken into the input register and held there, and ``in_ready`` stays low until the pending pass starts. The input register takes a beat before its type is known, because ``in_ready`` cannot depend on ``in_data`` within the port budgets.

Link record
~~~~~~~~~~~

Link ``i`` of a context occupies words ``9i`` to ``9i + 8`` of that context's link memory. The record is 24 values packed back to back (576 bits). Value ``v`` occupies bits ``24v + 23`` to ``24v`` of the record, and word ``w`` of the record holds record bits ``64w + 63`` to ``64w``.

.. list-table::
   :header-rows: 1

   * - Values
     - Quantity
   * - 0 to 8
     - rotation E from the parent frame to the link frame, row major (``E[r][c]`` is value ``3r + c``)
   * - 9 to 11
     - offset p of the link origin in parent coordinates (x, y, z)
   * - 12
     - mass m
   * - 13 to 15
     - first moment h = m c about the link origin (x, y, z)
   * - 16 to 21
     - rotational inertia about the link origin (xx, yy, zz, xy, xz, yz)
   * - 22
     - joint velocity qd
   * - 23
     - joint acceleration qdd

The spatial transform of link ``i`` is ``X = [E 0; -E p× E]`` (angular part first). The joint axis is local z.

Output messages
---------------

Every pass, accepted or refused, gives exactly one result message, in the order in which the passes were queued.

.. list-table:: Result header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - type, 3
   * - 120
     - context
   * - 116:112
     - link count
   * - 108:104
     - first column
   * - 99:96
     - column count
   * - 50:48
     - refusal reason, 0 for an accepted pass
   * - 41
     - accumulator overflow seen
   * - 40
     - saturation seen
   * - 15:0
     - tag

All other bits are 0. A refused pass gives the header alone. An accepted pass follows it with five beats for each link, in link order. Beat ``k`` (0 to 4) of link ``i`` carries word ``k`` of the dtau/dq row in bits 63:0 and word ``k`` of the dtau/dqd row in bits 127:64. A row holds 12 values back to back in 320 bits (value ``c`` at bits ``24c + 23`` to ``24c``, word ``k`` at bits ``64k + 63`` to ``64k``). Value ``c`` is the derivative of link ``i``'s joint torque with respect to the position (or velocity) of joint ``first column + c``. Values for ``c`` at or above the column count, and bits 319:288, are 0.

Saturation is seen when any value written back by a multiply-accumulate lane of the state unit or of a tile that has a column in the pass is clamped to the Q8.16 range. Write-backs include the negated copies that the microprogram forms, so an input or intermediate value of exactly -128 can set saturation seen. Accumulator overflow is seen when any 32-bit accumulation of those lanes wraps. Both are counted from the pass's first operation to its last, and never from another pass.

Refusal reasons
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Reason
   * - 1
     - the context's table-valid bit is clear
   * - 2
     - link count is 0 or above 24, column count is 0 or above 12, or first column plus column count exceeds the link count
   * - 3
     - a link's parent is neither the base, nor the link before it, nor an open branch link of lower index
   * - 4
     - more than two branch links would be open at once

When several reasons apply, the lowest code is given. Only entries 0 to link count - 1 of the table form the tree. A branch link is a link with two or more children. Steps are taken in index order: a branch link opens after its own step and closes after the step of its last (highest-index) child. At the step of link ``i``, both ``i`` itself (if it is a branch link) and every branch link not yet closed count as open, so a branch link whose last child is itself a branch link still counts while that child opens. Chains, fixed-base legs numbered leg by leg, stars and trees with two nested branch links are accepted. A quadruped numbered joint by joint (all hips, then all thighs, then all knees) is refused with reason 3, because its sweeps would need more partials than the tiles hold.

Registers
---------

Registers are 32 bits at word-aligned byte addresses. Reads of unmapped addresses return 0, and writes to them are ignored. An address that is not a multiple of 4 is unmapped. Bits that the table does not name read 0 and are ignored on write. Every request is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x44524E41
     - block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - bit 0 pass running, bit 1 pass pending, bit 2 result message being sent, bit 3 a load waits for its context
   * - 0x0008
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 ``busy_write`` (a table or table-valid write to a context in use was discarded), bit 1 ``bad_message``, bit 2 ``refused`` (a pass was refused), bit 3 ``saturated`` (from release 1.4, a pass counted in ``PASS_COUNT`` saw saturation or overflow; reads 0 up to release 1.3)
   * - 0x000C
     - ``PASS_COUNT``
     - RO
     - 0
     - accepted passes whose result message has been sent, modulo 2^32
   * - 0x0010
     - ``REFUSED_COUNT``
     - RO
     - 0
     - refused passes, modulo 2^32
   * - 0x0014
     - ``TABLE_VALID``
     - RW
     - 0
     - bit c set when context c's joint table is complete
   * - 0x0020
     - ``BASE_ACC_X``
     - RW
     - 0
     - linear acceleration of the base, x (Q8.16 in bits 23:0); for gravity g this is -g
   * - 0x0024
     - ``BASE_ACC_Y``
     - RW
     - 0
     - y
   * - 0x0028
     - ``BASE_ACC_Z``
     - RW
     - 0
     - z
   * - 0x0100 + 0x80 c + 4 i
     - ``JOINT[c][i]``
     - RW
     - 0
     - joint ``i`` (0 to 23) of context ``c``: bits 4:0 parent (a link index, or 31 for the base), bit 8 joint type (0 revolute, 1 prismatic)

A context is in use from the moment a pass on it enters the pass queue until that pass's result message has been sent. A write to ``JOINT[c][i]`` or to ``TABLE_VALID`` bit ``c`` while context ``c`` is in use is acknowledged and discarded, and sets ``ERROR.busy_write``. A write whose handshake overlaps the moment its context stops being in use is either applied or discarded, and ``ERROR.busy_write`` shows which. A ``TABLE_VALID`` write changes only the bits of contexts not in use. It sets ``busy_write`` only when it would change the bit of a context in use.

``BASE_ACC_*`` is copied when a pass starts, so a write takes effect from the next pass that starts after it.

From release 1.4, ``ERROR.saturated`` is set when an accepted pass whose result header has saturation seen (bit 40) or accumulator overflow seen (bit 41) is counted in ``PASS_COUNT``, and in the same cycle. A pass is counted once the last beat of its result message has been taken, so a host that reads ``PASS_COUNT`` and then ``ERROR`` sees the bit for every pass counted up to its first read. Refused passes never set it. Like the other bits of ``ERROR`` it is cleared by writing 1 to it, and an event wins over a clear in the same cycle. Up to release 1.3 the bit reads 0 and writes to it are ignored.

Register handshake
~~~~~~~~~~~~~~~~~~

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises. It then drops ``cfg_req``, and the block drops ``cfg_ack``. A new request may be raised once ``cfg_ack`` is low. A write takes effect before ``cfg_ack`` rises, and read data is valid on ``cfg_rdata`` while ``cfg_ack`` is high. With ``cfg_clk`` at most 200 MHz, a transfer takes at most 4 ``cfg_clk`` cycles plus 4 ``clk`` cycles from ``cfg_req`` to ``cfg_ack``. ``cfg_clk`` may stop between transfers.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - load of a context that a running or queued pass uses
     - the load header is accepted, and its data beats wait (``in_ready`` low) until the context is no longer in use
   * - load of the other context during a pass
     - proceeds at once
   * - pass header while a pass is pending
     - taken into the input register; the next beat waits (``in_ready`` low) until the pending pass starts
   * - table or table-valid write to a context in use
     - acknowledged, discarded, ``ERROR.busy_write`` set
   * - pass on a context whose table-valid bit is clear
     - refused with reason 1
   * - ``BASE_ACC_*`` write during a pass
     - takes effect from the next pass
   * - a pass reaches the first step of its backward sweep before the previous result message has been sent
     - that step waits until the message has been sent
   * - ``ERROR`` write of 1 to a bit in the same cycle as an event sets it
     - the bit stays set
   * - ``ERROR`` write of 1 to ``saturated`` in the cycle in which a pass that sets it is counted
     - the bit stays set, and ``PASS_COUNT`` includes the pass
   * - ``ERROR`` write of 1 to ``saturated`` after such a pass was counted
     - the bit is cleared, so the pass shows in ``ERROR`` only to a read between its count and the write
   * - ``out_ready`` low during the result message of a pass with saturation or overflow seen
     - the pass is neither counted nor sets ``ERROR.saturated`` until its last beat is taken, and then does both in the same cycle
   * - reads and writes of the same register from the host
     - completed in the order of the handshakes

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is released to its domain through a two-flop synchronizer. ``rst_n`` must be held low for at least 16 ``clk`` cycles, and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. Both may be asserted together or in any order.

While ``rst_n`` is low, ``in_ready`` and ``out_valid`` are low, from the falling edge of ``rst_n`` without waiting for a clock edge. A reset of the compute domain clears the pass queue, abandons a running pass and its result message, and clears every register to its reset value, including both table-valid bits. The link memories keep their contents, which the host must reload before use. ``in_ready`` rises no earlier than the fourth ``clk`` edge after ``rst_n`` rises, and a beat offered in the first cycle after the reset is accepted once it does. While ``rst_n`` is low, ``cfg_ack`` is low from the falling edge of ``rst_n`` and does not rise. A request that was not acknowledged before the reset has no lasting effect; if the host still holds it after the reset, it is performed again and acknowledged. A pass whose last beat was not taken before ``rst_n`` fell is abandoned, so it is never counted and never sets ``ERROR.saturated``. A read of ``ERROR`` performed again after the reset returns the reset value with any bit set since.

While ``cfg_rst_n`` is low, ``cfg_ack`` is low from the falling edge of ``cfg_rst_n``. A reset of the configuration domain alone changes no register and no pass. ``ERROR`` keeps its bits, and passes counted during the reset set ``saturated`` as usual. A request in flight completes on the compute side at most once. If the host keeps ``cfg_req`` high through the reset, ``cfg_ack`` rises again after the reset for that same request, and a read returns the value taken when the compute side performed it, which may miss a pass counted during the reset. If the host drops it, the next request may be raised in the first cycle after the reset ends and is acknowledged normally.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are high and both clocks run at 100 MHz. Chains 0 to 7 shift on ``clk``, each through three of the tiles' chains and then the top's own registers, and chain 8 on ``cfg_clk``. The chain order and the port budgets of each mode are given in the specification, sections Scan and Port budgets. ``scan_en`` opens every clock gate. With ``scan_mode`` high the three reset synchronizers pass their pins (``rst_n`` on ``clk`` and on ``cfg_clk``, ``cfg_rst_n`` on ``cfg_clk``) straight through. The tester holds ``rst_n`` high while it shifts.

Throughput
----------

``pass_cycles`` is the longest interval, in ``clk`` cycles, between consecutive result header beats while passes are queued back to back, the next context is already loaded and ``out_ready`` is high. The specification's limit is 1,200 cycles for any accepted tree of up to 12 joints.
