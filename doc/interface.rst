======================
VTEP Learner Interface
======================

The learner (``vtep_learner``) serves one pair of ingress pipelines in a leaf
switch. It takes one decapsulated VXLAN descriptor per core clock, maps the
descriptor's VNI to a bridge domain, and checks the inner source MAC against
the outer IPv4 source that the table binds to it. Every descriptor gets one
result, in order. Station moves, age-outs, failed inserts and entries deleted
for an uncorrectable error are reported to the CPU as notifications. The CPU
configures the block and manages static entries through a four-phase register
port on its own clock. A 512-bit metadata bus passes through the block from
west to east with two register stages.

The internal design, the table code and the budgets are given in the *VTEP
Learner Specification*.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 941 ps
     - Descriptors, results, notifications, the metadata bus and the table.
   * - ``cfg_clk``
     - 10 ns
     - Register port. Asynchronous to ``core_clk``.

The cycle bounds in this document hold with both clocks at these periods, in
any phase relation. The register port needs ``core_clk`` to run at least
four times as fast as ``cfg_clk``, which the rated 941 ps and 10 ns meet.

Every port other than the resets and the scan controls is sampled or driven on
the rising edge of its clock. Every output comes straight from a flip-flop and
every input is registered in its first stage, so you can treat each port as a
register-to-register path with the budget given in the *VTEP Learner
Specification*, section "Budgets".


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register-port clock.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       synchronizer in ``core_clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low. Asserted asynchronously, released
       through a synchronizer in ``cfg_clk``.
   * - ``desc_valid``
     - in
     - 1
     - core
     - Descriptor offered.
   * - ``desc_ready``
     - out
     - 1
     - core
     - Descriptor can be accepted. Registered.
   * - ``desc_data``
     - in
     - 128
     - core
     - Descriptor (see `Descriptor format`_).
   * - ``res_valid``
     - out
     - 1
     - core
     - Result present. No back-pressure.
   * - ``res_data``
     - out
     - 32
     - core
     - Result (see `Result format`_).
   * - ``ntf_valid``
     - out
     - 1
     - core
     - Notification offered.
   * - ``ntf_ready``
     - in
     - 1
     - core
     - Notification can be taken.
   * - ``ntf_data``
     - out
     - 96
     - core
     - Notification (see `Notification format`_).
   * - ``reg_req``
     - in
     - 1
     - cfg
     - Register request.
   * - ``reg_write``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - cfg
     - Byte address. Bits 1:0 are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - cfg
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - cfg
     - Register acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - cfg
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``md_in``
     - in
     - 512
     - core
     - Metadata bus input, west edge.
   * - ``md_out``
     - out
     - 512
     - core
     - Metadata bus output, east edge.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Also opens every clock gate.
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode. Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs. Chain *i* runs through partition ``u_bank``\ *i*.
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs.

Hold ``scan_en`` and ``scan_mode`` at 0 in functional operation.


Descriptors
===========

A descriptor is transferred on a rising edge of ``core_clk`` at which
``desc_valid`` and ``desc_ready`` are both high. ``desc_ready`` comes from a
register and never depends on ``desc_valid`` in the same cycle. The block does
not require you to hold a descriptor until it is taken, and it ignores
``desc_data`` whenever no transfer happens.

With free banks the block accepts a descriptor in every cycle. ``desc_ready``
falls when the 32-entry result buffer or the lookup pools have no room for one
more descriptor. It is low while ``core_rst_n`` is asserted and until every
partition has cleared its table after reset (see `Resets`_).

Descriptor format
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 127:104
     - ``vni``
     - VXLAN network identifier.
   * - 103:56
     - ``mac``
     - Inner source MAC address.
   * - 55:24
     - ``ipv4``
     - Outer IPv4 source address.
   * - 23:8
     - ``seq``
     - Sequence number, returned in the result.
   * - 0
     - ``learn_disable``
     - 1: a miss is not learned and a move is not applied. The result still
       reports what was seen.
   * - 7:1
     - reserved
     - Ignored.


Results
=======

Every accepted descriptor produces exactly one result, and results leave in
the order in which their descriptors were accepted. ``res_valid`` is high for
one cycle per result and results can follow each other in consecutive cycles.
There is no back-pressure, so your logic must take a result in the cycle in
which it appears. ``res_data`` has no meaning while ``res_valid`` is low.

With free banks a result appears at most 12 cycles after its descriptor. The
count starts at the cycle in which ``desc_valid`` and ``desc_ready`` are both
high and ends at the cycle in which ``res_valid`` is high. Banks are free when
the engine uses neither candidate bank and no older descriptor is waiting.
The pipeline takes all 12 cycles. Busy banks, engine writes and a full
pool add delay but never reorder results.

Result format
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:16
     - ``seq``
     - Sequence number of the descriptor.
   * - 15:4
     - ``bd``
     - Bridge domain of the VNI. 0 on ``VNI_MISS``.
   * - 3:0
     - ``status``
     - See the status table.

.. list-table::
   :header-rows: 1
   :widths: 8 22 50 20

   * - Code
     - Status
     - Meaning
     - Update queued
   * - 0
     - ``HIT``
     - The binding exists with the same IPv4 source.
     - none
   * - 1
     - ``MOVE``
     - The binding exists with a different IPv4 source (a station move).
     - move, unless ``learn_disable``
   * - 2
     - ``LEARN``
     - No binding exists. It will be learned.
     - learn
   * - 3
     - ``STATIC_CONFLICT``
     - The IPv4 source differs from a static binding. Nothing is changed.
     - none
   * - 4
     - ``LEARN_BLOCKED``
     - No binding exists and the key is in the failed-insert filter.
     - none
   * - 5
     - ``VNI_MISS``
     - The VNI has no mapping. No MAC lookup is made.
     - none
   * - 6
     - ``MISS_NO_LEARN``
     - No binding exists and ``learn_disable`` is set.
     - none

Codes 7 to 15 are never produced.

Decision rules
--------------

The block first looks up the VNI mapping with key ``{36'b0, vni}``. If none is
found the status is ``VNI_MISS`` with ``bd`` = 0. Otherwise ``bd`` is bits
11:0 of the mapping's value, and the block looks up the MAC binding with key
``{bd, mac}``. The status is then chosen by the first rule that applies:

#. Binding found with the descriptor's ``ipv4``: ``HIT``.
#. Binding found with another address, and the binding is static:
   ``STATIC_CONFLICT``.
#. Binding found with another address: ``MOVE``.
#. No binding, and the key is in the failed-insert filter: ``LEARN_BLOCKED``.
#. No binding, and ``learn_disable`` is set: ``MISS_NO_LEARN``.
#. No binding: ``LEARN``.

An entry matches when it is valid, its kind and key are equal to the lookup's,
and it has no uncorrectable error. An entry with a single-bit error matches on
its corrected contents. A key found twice (which happens only while the engine
moves it, with two identical copies) counts as one binding.

Every MAC lookup that finds its binding sets the binding's hit bit, whatever
the status, so a station that keeps sending is never aged out. Apart from that
hit bit, a descriptor with ``learn_disable`` never changes the table. A queued
update is applied later by the engine, which reads the table again before it
writes (see the *VTEP Learner Specification*, section "Table updates"). A move
of a dynamic binding therefore gives one ``MOVE`` notification however many
descriptors reported the old address.


Notifications
=============

A notification is transferred on a rising edge of ``core_clk`` at which
``ntf_valid`` and ``ntf_ready`` are both high. Once ``ntf_valid`` is high it
stays high, with ``ntf_data`` unchanged, until the transfer. You may hold
``ntf_ready`` low for as long as you need. Notifications are never dropped.
The block queues eight of them, then its engine waits, the result buffer fills
with descriptors whose updates are not yet taken, and ``desc_ready`` falls.
Results of descriptors already decided still leave on time.

Notifications leave in the order in which the engine made them. The engine
handles one operation at a time, and the updates of descriptors are taken in
descriptor order.

Notification format
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 95
     - ``kind``
     - 0 for a VNI mapping, 1 for a MAC binding.
   * - 94:92
     - ``event``
     - See the event table.
   * - 91:80
     - ``bd``
     - MAC binding: the bridge domain of its key. VNI mapping: the mapped
       bridge domain.
   * - 79:32
     - ``mac``
     - MAC binding: the MAC of its key. VNI mapping: stored key bits 47:0,
       which is ``{24'b0, vni}`` for an intact mapping.
   * - 31:0
     - ``ipv4``
     - MAC binding: the new address for ``MOVE``, the entry's value
       otherwise. VNI mapping: 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Event
     - Cause
   * - 1
     - ``MOVE``
     - The engine rewrote a dynamic MAC binding with a new address from
       traffic.
   * - 2
     - ``AGE``
     - The sweep deleted a dynamic MAC binding whose age reached
       ``age_limit``.
   * - 3
     - ``INSERT_FAIL``
     - A learn from traffic found both candidate buckets full and no
       displacement path. The key is put into the failed-insert filter.
       ``ipv4`` is the descriptor's address.
   * - 4
     - ``ECC_DELETE``
     - The sweep read a way with an uncorrectable error, cleared it and
       reports it. The fields are taken from the stored bits without
       correction and can be wrong. A way that was empty before the error is
       reported too.

Codes 0, 5, 6 and 7 are never produced. CPU commands never notify. Static
entries, VNI mappings included, are never aged or moved, so a VNI mapping can
only appear in an ``ECC_DELETE``.


Metadata bus
============

``md_out`` equals ``md_in`` as sampled two ``core_clk`` edges earlier. The two
stages have no reset and no clock gate and hold no handshake, so this holds in
every functional cycle whatever either reset does. After power-up ``md_out`` is
unknown until two edges have passed.


Register port
=============

Handshake
---------

A transfer is a four-phase handshake in ``cfg_clk``:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable.
#. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid from this
   edge while ``reg_ack`` stays high.
#. You drop ``reg_req``. Keep the request fields stable until then.
#. The block drops ``reg_ack``. You may raise ``reg_req`` for the next transfer
   once ``reg_ack`` is low.

``reg_ack`` rises at most 10 ``cfg_clk`` cycles after ``reg_req`` rises and
falls at most 3 cycles after ``reg_req`` falls. The only exceptions are the
reset cases under `Resets`_. The acknowledge never waits for the engine or the
notification queue, so a CPU that drains notifications between register
accesses cannot deadlock against the block.

Writes to ``CONTROL``, ``SWEEP_INTERVAL`` and ``COMMAND`` are carried to the
core clock before they are acknowledged. When ``reg_ack`` rises for a
``CONTROL`` or ``SWEEP_INTERVAL`` write, the core already uses the new value.
When it rises for a ``COMMAND`` write, the command has reached the core, where
it may already have run, or has been dropped (see `Commands`_).

Reads of unmapped addresses and of ``COMMAND`` return 0. Writes to unmapped
addresses and to read-only registers are acknowledged and have no effect.
Unused bits of a register read as 0 and ignore writes. Outside a read
acknowledge ``reg_rdata`` has no meaning.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x56544550
     - Block identifier.
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000807
     - Age limit, path limit, sweep enable.
   * - 0x008
     - ``SWEEP_INTERVAL``
     - RW
     - 0x00001000
     - Sweep step interval.
   * - 0x00C
     - ``STATUS``
     - RO
     - see below
     - Command and core state.
   * - 0x010
     - ``KEY_LO``
     - RW
     - 0
     - Command key, low part.
   * - 0x014
     - ``KEY_HI``
     - RW
     - 0
     - Command key, high part, kind and static flag.
   * - 0x018
     - ``VALUE``
     - RW
     - 0
     - Command value.
   * - 0x01C
     - ``LOCATION``
     - RW
     - 0
     - Bank, bucket and way for raw access.
   * - 0x020
     - ``FLIP``
     - RW
     - 0
     - Codeword bits to invert on a raw write.
   * - 0x024
     - ``COMMAND``
     - WO
     - 
     - Starts a command.
   * - 0x030 to 0x03C
     - ``RESULT0`` to ``RESULT3``
     - RO
     - 0
     - Entry data of the last command.
   * - 0x040
     - ``RESULT_INFO``
     - RO
     - 0
     - Location and flags of the last command.

Register fields
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 18 54

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``CONTROL``
     - 2:0
     - ``age_limit``
     - Reset 7. A dynamic binding that is not hit is deleted by the sweep
       step at which its new age reaches this value. With 0, the sweep
       deletes every dynamic binding it reads.
   * -
     - 11:8
     - ``path_limit``
     - Reset 8. Longest displacement path, in steps. 0 acts as 1 and values
       above 8 act as 8. The register returns the value written.
   * -
     - 16
     - ``sweep_enable``
     - Reset 0. 1 runs the age sweep.
   * - ``SWEEP_INTERVAL``
     - 23:0
     - ``interval``
     - Reset 4096. ``core_clk`` cycles between sweep steps. 0 stops the
       sweep. A sweep stopped by this 0 or by ``sweep_enable`` 0 keeps its
       place and resumes at the next bucket. A core reset starts it again at
       bank 0, bucket 0. Keep the interval at 24 or more while descriptors
       arrive. Below that the sweep can hold the engine until descriptor
       updates stop and ``desc_ready`` stays low.
   * - ``STATUS``
     - 0
     - ``busy``
     - 1 from the acknowledge of an executed ``COMMAND`` write until its
       completion is visible in ``STATUS`` and the result registers.
   * -
     - 1
     - ``ready``
     - 1 while the core is out of reset and every partition has cleared its
       table.
   * -
     - 2
     - ``overrun``
     - Set when a ``COMMAND`` write is dropped. Cleared when a later command
       is accepted.
   * -
     - 7:4
     - ``outcome``
     - Outcome of the last completed command. 0 after reset.
   * - ``KEY_LO``
     - 31:0
     - ``key[31:0]``
     -
   * - ``KEY_HI``
     - 27:0
     - ``key[59:32]``
     -
   * -
     - 28
     - ``kind``
     - 0 VNI mapping, 1 MAC binding.
   * -
     - 29
     - ``static``
     - Static flag for ``ADD`` and ``WRITE_RAW``.
   * - ``VALUE``
     - 31:0
     - ``value``
     - IPv4 address of a MAC binding, or ``{20'b0, bd}`` of a VNI mapping.
   * - ``LOCATION``
     - 7:0
     - ``bucket``
     -
   * -
     - 10:8
     - ``bank``
     -
   * -
     - 13:12
     - ``way``
     -
   * - ``FLIP``
     - 6:0
     - ``bit_a``
     - Codeword bit index, 0 to 127.
   * -
     - 7
     - ``enable_a``
     - 1 inverts ``bit_a``.
   * -
     - 14:8
     - ``bit_b``
     - Codeword bit index, 0 to 127.
   * -
     - 15
     - ``enable_b``
     - 1 inverts ``bit_b``. Naming the same bit twice inverts nothing.
   * - ``COMMAND``
     - 2:0
     - ``op``
     - See `Commands`_.
   * - ``RESULT0`` to ``RESULT3``
     - 31:0
     - ``data``
     - Entry data bits 31:0, 63:32, 95:64 and 119:96 (``RESULT3`` bits
       23:0).
   * - ``RESULT_INFO``
     - 1:0
     - ``way``
     -
   * -
     - 2
     - ``found``
     -
   * -
     - 3
     - ``corrected``
     - The entry read had a single-bit error.
   * -
     - 4
     - ``uncorrectable``
     - The entry read had an uncorrectable error.
   * -
     - 5
     - ``hit``
     - The entry's hit bit.
   * -
     - 10:8
     - ``bank``
     -
   * -
     - 23:16
     - ``bucket``
     -

After a cfg reset ``STATUS`` reads 0 until ``ready`` rises. A core reset alone
clears ``ready``, and clears ``busy`` and ``outcome`` only for a command that
it cuts.

Keys and values
---------------

A VNI mapping has the key ``{36'b0, vni}`` and the value ``{20'b0, bd}``. A MAC
binding has the key ``{bd, mac}`` and the value ``ipv4``. For a MAC binding you
therefore write ``mac[31:0]`` to ``KEY_LO`` and ``{bd, mac[47:32]}`` to
``KEY_HI[27:0]``. A VNI mapping with other key bits set is a different key,
which no descriptor will ever look up.

Commands
--------

Set the staging registers, then write the op code to ``COMMAND``. The block
copies the staging registers with the command, so you may change them once
``reg_ack`` has risen.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - Op
     - Command
     - Effect
   * - 1
     - ``ADD``
     - Finds the key in its two candidate buckets. If present it is rewritten
       in place with the new value and static flag. Otherwise it is inserted
       like a learn, displacing residents if both buckets are full. The entry
       is written with age 0 and its hit bit set. A VNI mapping is always
       written static. The failed-insert filter is neither read nor written.
   * - 2
     - ``DELETE``
     - Finds the key and clears its way (all-zero data, hit bit cleared). If
       the key was found, the failed-insert filter is cleared.
   * - 3
     - ``LOOKUP``
     - Finds the key and returns the entry. The hit bit is left as it is.
   * - 4
     - ``READ_RAW``
     - Reads the way at ``LOCATION`` and returns it, whatever it holds.
   * - 5
     - ``WRITE_RAW``
     - Writes the way at ``LOCATION`` with valid 1, ``kind`` and ``static``
       exactly as staged, age 0, ``key`` and ``value``, then inverts the
       codeword bits named in ``FLIP``. The hit bit is kept. This is how you
       plant ECC errors.

An op code of 0, 6 or 7 completes with outcome 0 and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Outcome
     - Given by
   * - 1
     - done
     - Every command that did its work.
   * - 2
     - not found
     - ``DELETE`` or ``LOOKUP`` of an absent key, and ``READ_RAW`` or
       ``WRITE_RAW`` with a bank number of ``NUM_BANKS`` or more.
   * - 3
     - table full
     - ``ADD`` that found both buckets full and no displacement path. Nothing
       is written and nothing is notified.

The result registers and ``outcome`` change only when a command completes,
which is when ``busy`` falls. They are then loaded as follows, and fields not
named read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Command
     - ``RESULT0`` to ``RESULT3``
     - ``RESULT_INFO``
   * - ``ADD`` done
     - Entry data as written.
     - Location written. ``found`` = 1 if the key was already present.
   * - ``DELETE`` done
     - 0
     - Location cleared, ``found`` = 1.
   * - ``LOOKUP`` done
     - Corrected entry data.
     - Location, ``found`` = 1, ``corrected``, ``uncorrectable``, ``hit``.
   * - ``READ_RAW`` done
     - Corrected entry data. Uncorrected if ``uncorrectable``.
     - Location, ``found`` = the way's valid bit, ``corrected``,
       ``uncorrectable``, ``hit``.
   * - ``WRITE_RAW`` done
     - Entry data before the bits in ``FLIP`` are inverted.
     - Location written.
   * - Any other outcome
     - 0
     - 0

A command never waits for the notification queue, so commands complete while
``ntf_ready`` is held low. Only one command is held at a time. ``busy`` rises
with the acknowledge of the ``COMMAND`` write. A ``COMMAND`` write while
``busy`` reads 1 is acknowledged and dropped. It sets ``overrun`` and leaves
``busy``, ``outcome`` and the result registers to the command already running.
Wait for ``busy`` to fall before you read the outcome and the result registers.


Table entries
=============

The table holds ``NUM_BANKS`` banks (8 as built) of 256 buckets with four
ways, which is 8,192 entries. An entry is a 128-bit codeword
``{check[7:0], data[119:0]}``. The SEC-DED code is defined in the *VTEP
Learner Specification*, section "Table format". A ``FLIP`` index of 0 to 119
names data bit *i*, and 120 to 127 name check bits 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Data bits
     - Field
     - Meaning
   * - 119
     - ``valid``
     - 1 for an entry in use.
   * - 118
     - ``kind``
     - 0 VNI mapping, 1 MAC binding.
   * - 117
     - ``static``
     - 1: never aged, moved or displaced. Always 1 for a VNI mapping.
   * - 116:114
     - ``age``
     - Sweep passes without a hit.
   * - 113:54
     - ``key``
     - 60-bit key.
   * - 53:22
     - ``value``
     - 32-bit value.
   * - 21:0
     - zero
     - Written as 0.

An empty way holds the all-zero codeword. Besides the 120 data bits, every
entry has a hit bit, which is held in flip-flops in its partition. The hit bit
is set by a descriptor's lookup that matches and by the engine's writes of
learns, moves and adds, and is turned into an age by the sweep.


Partition ports
===============

Each bank is a hardened partition ``vtep_bank``, placed ``NUM_BANKS`` times as
``u_bank0`` upwards. It takes one request per cycle and answers every request
exactly three cycles later. The top drives ``req_*`` from its crossbar in
cycle *t*, the partition's request register captures it at the end of *t*, the
SRAMs are read in *t* + 1, correction, compare and the hit-bit update happen in
*t* + 2, and ``rsp_*`` come from the response register in *t* + 3.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's core reset synchronizer.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of the partition's clock gates.
   * - ``scan_in``
     - in
     - 1
     - Scan chain input.
   * - ``scan_out``
     - out
     - 1
     - Scan chain output. Tied to 0 in the RTL and stitched by the flow.
   * - ``req_valid``
     - in
     - 1
     - Request present.
   * - ``req_op``
     - in
     - 3
     - ``OP_LOOKUP`` 0, ``OP_READ`` 1, ``OP_SWEEP`` 2, ``OP_WRITE`` 3,
       ``OP_HITSET`` 4.
   * - ``req_bucket``
     - in
     - 8
     - Bucket.
   * - ``req_way``
     - in
     - 2
     - Selected way for ``READ``, ``WRITE`` and ``HITSET``, and the fallback
       for ``LOOKUP``.
   * - ``req_kind``
     - in
     - 1
     - Kind to compare.
   * - ``req_key``
     - in
     - 60
     - Key to compare.
   * - ``req_data``
     - in
     - 120
     - ``WRITE``: entry data bits. The partition computes the check bits.
   * - ``req_check_flip``
     - in
     - 8
     - ``WRITE``: XORed into the computed check bits. 0 in normal use.
   * - ``req_hit``
     - in
     - 2
     - ``WRITE``: ``HIT_KEEP`` 0, ``HIT_SET`` 1, ``HIT_CLEAR`` 2.
   * - ``rsp_valid``
     - out
     - 1
     - Response present, three cycles after ``req_valid``.
   * - ``rsp_ways``
     - out
     - 36
     - Summary of every way, way *w* at bits ``[w*9 +: 9]``.
   * - ``rsp_way``
     - out
     - 2
     - Selected way.
   * - ``rsp_data``
     - out
     - 120
     - Corrected data bits of the selected way.
   * - ``rsp_cleared``
     - out
     - 1
     - 1 once the clearing after reset has finished.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Summary bit
     - Field
     - Meaning
   * - 8
     - ``valid``
     - Valid bit as stored, also for an uncorrectable entry.
   * - 7
     - ``static``
     - Static bit.
   * - 6:4
     - ``age``
     - Age.
   * - 3
     - ``hit``
     - Hit bit before this operation.
   * - 2
     - ``match``
     - Valid, no uncorrectable error, kind and key equal to the request's.
   * - 1
     - ``corrected``
     - A single-bit error was corrected.
   * - 0
     - ``uncorrectable``
     - A double error was detected.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Operation
     - Effect
     - Response
   * - ``LOOKUP``
     - Reads the four ways, corrects, compares and sets the hit bit of every
       matching way.
     - Selected way: the lowest matching way, else ``req_way``.
   * - ``READ``
     - As ``LOOKUP`` without changing a hit bit.
     - Selected way: ``req_way``. Match flags are reported.
   * - ``SWEEP``
     - As ``READ``, and clears all four hit bits.
     - As ``READ``, with the hit bits from before the clear.
   * - ``WRITE``
     - Writes ``req_data`` with fresh check bits (XOR ``req_check_flip``) into
       way ``req_way``, and applies ``req_hit`` to its hit bit.
     - Hit bits as before the change. Every other summary field and
       ``rsp_data`` are 0. ``rsp_way`` is ``req_way``.
   * - ``HITSET``
     - Sets the hit bit of ``req_way``. No SRAM access.
     - As for ``WRITE``.

Every sample, set and clear of a hit bit happens in cycle *t* + 2 in the order
of the operations, so back-to-back operations on one bucket see each other's
hit-bit changes. While ``rst_n`` is low, and for 256 cycles after it rises, the
partition writes the all-zero codeword to every bucket of its four SRAMs and
clears its 1,024 hit bits. ``rsp_cleared`` then rises and stays high. A request
made while ``rsp_cleared`` is low is ignored and gets no response.


Resets
======

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own clock. ``scan_mode`` bypasses both synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum assertion
     - Effect when asserted alone
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Descriptors, results, notifications, the engine and the table
       restart. Descriptors in flight are lost and get no result, and queued
       notifications are lost. The register port, the core copies of
       ``CONTROL`` and ``SWEEP_INTERVAL``, and the metadata bus are not
       affected.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles plus 4 ``core_clk`` cycles
     - The register port restarts, in both clocks. Registers return to their
       reset values, core copies included, so the sweep stops until you
       enable it again. A command already taken by the engine completes but
       is not reported. Descriptors and results are not affected.

Asserting both together gives the effect of each. What the ports accept during
and after a reset:

* ``desc_ready`` is low while ``core_rst_n`` is asserted and for the 256
  cycles of clearing that follow. It rises between 256 and 300 ``core_clk``
  cycles after ``core_rst_n`` is released, and a descriptor waiting at that
  moment is accepted in the first cycle in which ``desc_ready`` is high.
* ``res_valid`` and ``ntf_valid`` are 0 from the first ``core_clk`` edge of a
  core reset.
* While ``cfg_rst_n`` is asserted, and until its synchronizer releases, no
  register transfer is acknowledged. A request held across the end of the
  reset is served afterwards like any other.
* During a core reset and the clearing that follows, every register transfer
  except a ``COMMAND`` write is served normally. A ``COMMAND`` write is not
  acknowledged until ``STATUS.ready`` is 1.
* If a core reset hits a command that the engine holds, the command is lost.
  ``busy`` falls, and ``outcome`` and the result registers read 0. A command
  that the engine has finished before the reset is reported with its outcome
  and result as usual. A command accepted but not yet taken by the engine
  waits through the reset and runs after the clearing.


Where requests meet
===================

The engine is the only writer of the table. It runs one operation at a time,
reads before it writes, and takes its sources in this order: CPU command,
sweep step, descriptor update. A partition performs one operation per cycle in
the order its requests arrive. These rules give the following outcomes, which
a testbench must accept.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two descriptors of one key in flight
     - Results stay in order. Each status is decided on the table as its own
       MAC lookup read it, which may be before or after the update of the
       earlier descriptor. Apart from the effects of the sweep and of CPU
       commands, the table and the notifications end as if the descriptors
       had been handled one at a time in order. For example, with
       K bound to A, D1 (K, B) followed by D2 (K, A) gives ``MOVE`` for D1,
       ``HIT`` or ``MOVE`` for D2, two ``MOVE`` notifications (to B, then to
       A), and K bound to A. A second learn of a key that is being learned
       can report ``LEARN``. Its update then finds the key and acts as for a
       hit or a move.
   * - A lookup and an engine write of one bucket
     - The lookup sees the bucket wholly before or wholly after the write, in
       the order the partition took them. A key that the engine is moving is
       found in at least one of its two identical copies, so a present key is
       never missed.
   * - A sweep step and a lookup of one bucket
     - A hit that reaches the partition before the sweep read resets the age.
       A later one leaves the hit bit set for the next pass. If the sweep
       deletes the entry at its age limit, the delete's response shows the late
       hit, so the entry is written back at age 0 with its hit bit set and no
       ``AGE`` is reported. A lookup in the few cycles between the two writes
       misses and reports ``LEARN``, and its key operation then finds the
       entry.
   * - A CPU command and traffic on one key
     - The order is free. The command takes effect at one point between the
       rise of ``reg_req`` and the fall of ``busy``, and traffic updates
       before and after it are applied in turn. A static ``ADD`` can come
       before or after a move of the same binding from traffic. If it comes
       after, a ``MOVE`` notification precedes it. Either way the binding
       ends static with the commanded value. A ``DELETE`` can be followed at
       once by a learn of the same key from a descriptor already in flight.
   * - A ``COMMAND`` write while ``busy`` is 1
     - Dropped, ``overrun`` set. The running command completes as usual.
   * - A ``CONTROL`` or ``SWEEP_INTERVAL`` write while the engine works
     - The new value applies from the acknowledge. An engine operation or
       sweep step in progress may use the old or the new value.
   * - Register writes during a reset
     - See `Resets`_. A ``cfg_rst_n`` during a ``COMMAND`` transfer either
       loses the command or executes it whole, so an entry is either absent
       or exactly as commanded.
   * - A failed insert and later descriptors of that key
     - One ``INSERT_FAIL`` notification. Descriptors decided before the key
       entered the filter report ``LEARN`` and write nothing, unless the
       filter is cleared before the engine takes their update, in which case
       the learn is tried again. Later ones report ``LEARN_BLOCKED``. The
       filter is cleared by every delete of an entry (CPU, age-out or ECC)
       and at the end of every sweep pass.


Test mode
=========

In shift mode both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` held
at 1. ``scan_mode`` bypasses the reset synchronizers so that the resets are
controlled from their ports, and ``scan_en`` opens every clock gate. There are
eight chains. Chain *i* enters partition ``u_bank``\ *i* at ``scan_in[i]``,
and the flow stitches a share of the top's own flip-flops between the
partition's ``scan_out`` and ``scan_out[i]``. In the RTL ``scan_out[i]`` is
the ``scan_out`` port of ``u_bank``\ *i*, which is tied to 0 until the chains
are stitched. The metadata bus does not hold its two-cycle relation in shift
mode.
