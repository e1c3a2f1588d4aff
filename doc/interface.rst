Interfaces and registers
========================

Kidlingtone-NTB is the receive buffer of the non-transparent bridge. The top level, ``ntb_top``, serves
four PCIe ports. Each port has its own partition, ``ntb_port``, which takes the port's TLPs from its
transaction layer, picks a destination host domain for each, stores it and hands it on in PCIe order.
The top rewrites address and requester ID and drives each port's egress to the switch core. This note
gives what is seen at the pins and in the registers of both levels. A testbench is written from it
alone, so every rule that a check needs is stated here, including the outcome wherever two requests
can meet on one address or resource.

``DOMAINS`` is the number of host domains that one port tracks. It is 8 in this design, and the
domain field is 4 bits wide all the same. ``p`` is the port number, 0 to 3. A cycle
is a ``clk`` cycle unless it is called an ``aclk`` cycle.

Clocks
------

Every port of ``ntb_port`` and every port of ``ntb_top`` except the AXI4-Lite group is synchronous to
``clk`` (1.15 GHz). The AXI4-Lite group is synchronous to ``aclk`` (575 MHz), which is ``clk`` divided
by two with rising edges aligned. Both are delivered by the switch's clock generator. A signal "in
cycle t" is the value sampled at the rising edge that ends cycle t. In scan shift mode both clock ports
carry the 100 MHz scan clock.

Ports of ntb_top
----------------

Directions are seen from ``ntb_top``.

Ingress from the transaction layer (south edge):

==================  =====  ===  =====  ================================================
name                width  dir  clock  meaning
==================  =====  ===  =====  ================================================
``rx{p}_valid``     1      in   clk    a beat is offered
``rx{p}_ready``     1      out  clk    the block takes the offered beat
``rx{p}_sop``       1      in   clk    first beat of a TLP
``rx{p}_eop``       1      in   clk    last beat of a TLP
``rx{p}_data``      512    in   clk    payload beat
``rx{p}_hdr``       128    in   clk    TLP header, valid with ``rx{p}_sop``
==================  =====  ===  =====  ================================================

Credit return to the transaction layer (south edge):

==================  =====  ===  =====  ================================================
name                width  dir  clock  meaning
==================  =====  ===  =====  ================================================
``crd{p}_valid``    1      out  clk    credits are returned in this cycle
``crd{p}_class``    2      out  clk    class of the returned credits (0 P, 1 NP, 2 Cpl)
``crd{p}_hdr``      8      out  clk    header credits returned
``crd{p}_data``     9      out  clk    data credits returned
``crd{p}_active``   1      out  clk    the port's credit state is valid
==================  =====  ===  =====  ================================================

Egress to the switch core (north edge):

==================  =====  ===  =====  ================================================
name                width  dir  clock  meaning
==================  =====  ===  =====  ================================================
``tx{p}_valid``     1      out  clk    a beat leaves
``tx{p}_sop``       1      out  clk    first beat of a TLP
``tx{p}_eop``       1      out  clk    last beat of a TLP
``tx{p}_data``      512    out  clk    payload beat
``tx{p}_hdr``       128    out  clk    translated header, valid with ``tx{p}_sop``
``tx{p}_domain``    4      out  clk    destination domain, valid with ``tx{p}_sop``
``tx{p}_ready``     1      in   clk    the switch core can take beats (ready latency 8)
==================  =====  ===  =====  ================================================

Egress credits from the switch core (north edge):

=======================  =====  ===  =====  ==========================================
name                     width  dir  clock  meaning
=======================  =====  ===  =====  ==========================================
``tx{p}_crd_valid``      1      in   clk    credits are given in this cycle
``tx{p}_crd_domain``     4      in   clk    domain of the given credits
``tx{p}_crd_class``      2      in   clk    class of the given credits (0 P, 1 NP, 2 Cpl)
``tx{p}_crd_hdr``        8      in   clk    header credits given
``tx{p}_crd_data``       9      in   clk    data credits given
``tx{p}_crd_active``     1      out  clk    the port counts egress credits
=======================  =====  ===  =====  ==========================================

AXI4-Lite slave (west edge), all on ``aclk``:

====================  =====  ===  ===============================================
name                  width  dir  meaning
====================  =====  ===  ===============================================
``s_axi_awvalid``     1      in   write address valid
``s_axi_awready``     1      out  write address ready
``s_axi_awaddr``      16     in   byte address, bits 1:0 ignored
``s_axi_awprot``      3      in   ignored
``s_axi_wvalid``      1      in   write data valid
``s_axi_wready``      1      out  write data ready
``s_axi_wdata``       32     in   write data
``s_axi_wstrb``       4      in   byte strobes, must be all ones
``s_axi_bvalid``      1      out  write response valid
``s_axi_bready``      1      in   write response ready
``s_axi_bresp``       2      out  OKAY (0) or SLVERR (2)
``s_axi_arvalid``     1      in   read address valid
``s_axi_arready``     1      out  read address ready
``s_axi_araddr``      16     in   byte address, bits 1:0 ignored
``s_axi_arprot``      3      in   ignored
``s_axi_rvalid``      1      out  read data valid
``s_axi_rready``      1      in   read data ready
``s_axi_rdata``       32     out  read data, 0 with SLVERR
``s_axi_rresp``       2      out  OKAY (0) or SLVERR (2)
====================  =====  ===  ===============================================

Clocks, resets and test (west edge, ``clk`` at the north centre, the partitions' scan chains on the
north edge above each partition):

==============  =====  ===  ==========  ================================================
name            width  dir  clock       meaning
==============  =====  ===  ==========  ================================================
``clk``         1      in               core clock
``aclk``        1      in               AXI clock, ``clk`` divided by two
``rst_n``       1      in   async       core reset, active low
``aresetn``     1      in   async       AXI reset, active low
``test_mode``   1      in   static      0 in functional operation
``scan_en``     1      in   scan clock  scan shift enable, 0 in functional operation
``scan_in``     36     in   scan clock  chain inputs
``scan_out``    36     out  scan clock  chain outputs
==============  =====  ===  ==========  ================================================

Chains 3 to 0 are the top's own and chains ``4+8p+7`` to ``4+8p`` are those of partition ``p``. The RTL
drives ``scan_out`` low until the chains are stitched.

Ports of ntb_port
-----------------

Directions are seen from ``ntb_port``. Every pin is registered inside the partition. The ``rx``,
``crd`` and ``tx_crd`` groups pass straight through the top, so their rules are the same at both levels.

=========================  =====  ===  ==========  =============================================
name                       width  dir  clock       meaning
=========================  =====  ===  ==========  =============================================
``clk``                    1      in               core clock
``rst_n``                  1      in   clk         synchronized core reset from the top
``test_mode``              1      in   static      as at the top
``scan_en``                1      in   scan clock  as at the top
``scan_in``                8      in   scan clock  chain inputs
``scan_out``               8      out  scan clock  chain outputs
``rx_valid``               1      in   clk         as ``rx{p}_valid``
``rx_ready``               1      out  clk         as ``rx{p}_ready``
``rx_sop``                 1      in   clk         as ``rx{p}_sop``
``rx_eop``                 1      in   clk         as ``rx{p}_eop``
``rx_data``                512    in   clk         as ``rx{p}_data``
``rx_hdr``                 128    in   clk         as ``rx{p}_hdr``
``crd_valid``              1      out  clk         as ``crd{p}_valid``
``crd_class``              2      out  clk         as ``crd{p}_class``
``crd_hdr``                8      out  clk         as ``crd{p}_hdr``
``crd_data``               9      out  clk         as ``crd{p}_data``
``crd_active``             1      out  clk         as ``crd{p}_active``
``tx_valid``               1      out  clk         a beat leaves the partition
``tx_sop``                 1      out  clk         first beat of a TLP
``tx_eop``                 1      out  clk         last beat of a TLP
``tx_data``                512    out  clk         payload beat, 0 for a TLP without payload
``tx_ready``               1      in   clk         registered ``tx{p}_ready`` from the top
``tx_hdr``                 128    out  clk         untranslated header, valid with ``lut_valid``
``tx_domain``              4      out  clk         destination domain, valid with ``lut_valid``
``tx_crd_valid``           1      in   clk         as ``tx{p}_crd_valid``
``tx_crd_domain``          4      in   clk         as ``tx{p}_crd_domain``
``tx_crd_class``           2      in   clk         as ``tx{p}_crd_class``
``tx_crd_hdr``             8      in   clk         as ``tx{p}_crd_hdr``
``tx_crd_data``            9      in   clk         as ``tx{p}_crd_data``
``tx_crd_active``          1      out  clk         as ``tx{p}_crd_active``
``lut_valid``              1      out  clk         a TLP header leaves, lookup requested
``lut_addr_index``         8      out  clk         address LUT index {domain, window, segment}
``lut_rid_index``          8      out  clk         requester-ID LUT index
``lut_seg_bits``           6      out  clk         segment size bits ``s`` of the hit window
``lut_is_cpl``             1      out  clk         1 for a completion, 0 for a request
``cfg_req_valid``          1      in   clk         configuration request, one-cycle pulse
``cfg_req_write``          1      in   clk         1 write, 0 read
``cfg_req_addr``           10     in   clk         register word address
``cfg_req_wdata``          32     in   clk         write data
``cfg_rsp_valid``          1      out  clk         response, one-cycle pulse
``cfg_rsp_rdata``          32     out  clk         read data, 0 for writes and errors
``cfg_rsp_error``          1      out  clk         unmapped address
=========================  =====  ===  ==========  =============================================

Header layout
-------------

The 128-bit header sideband holds DW0 in bits 31:0, DW1 in 63:32, DW2 in 95:64 and DW3 in 127:96. Each
DW keeps PCIe bit numbering, so the Fmt field of DW0 is ``hdr[31:29]``. The block reads these fields:

=======  ======  ====================================================================
DW       bits    field
=======  ======  ====================================================================
DW0      31:29   Fmt
DW0      28:24   Type
DW0      18      Attr[2], ID-based ordering (IDO)
DW0      13      Attr[1], relaxed ordering (RO)
DW0      9:0     Length in DW, 0 means 1024
DW1      31:16   requester ID of a request, completer ID of a completion
DW2      31:0    address 63:32 of a 4DW request, address 31:2 (and PH) of a 3DW request
DW3      31:0    address 31:2 (and PH) of a 4DW request
DW2      31:16   requester ID of a completion
=======  ======  ====================================================================

The block carries four kinds of TLP. Every other Fmt and Type is discarded.

=======  =================  ===========  =====
kind     Fmt                Type         class
=======  =================  ===========  =====
MRd      000 (3DW), 001     00000        NP
MWr      010 (3DW), 011     00000        P
Cpl      000                01010        Cpl
CplD     010                01010        Cpl
=======  =================  ===========  =====

A TLP has ``beats = ceil(Length * 4 / 64)`` payload beats when its Fmt has data (Fmt bit 1 set), and
none otherwise. The payload is packed from byte 0 of its first beat, and payload byte ``b`` sits in
``data[8*(b%64)+7 : 8*(b%64)]`` of beat ``b/64``. Bytes past the payload in the last beat are not
specified at egress.

Ingress
-------

A beat crosses ``rx`` in every cycle in which ``rx_valid`` and ``rx_ready`` are both high. Nothing is
required of the other inputs in any other cycle, and ``rx_valid`` may drop between beats of a TLP.
``rx_ready`` comes from a register, so it never depends on ``rx_valid`` in the same cycle. It can be
low in any cycle, and it is low while the port's core logic is in reset (see Resets).

A TLP is sent as ``max(1, beats)`` beats, with ``rx_sop`` on the first and ``rx_eop`` on the last
(both on a single beat). ``rx_hdr`` is read only on the sop beat. The transaction layer must send the
beat count that the header gives, including for a TLP that will be discarded. It must strip TLP
prefixes and digests before the block, and a TLP with Fmt 100 to 111 has no specified outcome.

The block takes one beat every cycle and starts a new TLP at most every second cycle. A TLP that
starts in the cycle after a single-beat TLP therefore waits one cycle.

The transaction layer sends a TLP only when it holds one header credit and ``beats`` data credits of
the TLP's credit class, and subtracts them when the sop beat crosses. The credit class of a carried
TLP is its class in the table above. For any other TLP it follows its PCIe flow control type, because
the transaction layer charges it that way: a Message is P, a Completion of any kind is Cpl, and every
other request is NP. A TLP whose Length asks for more credits than the pool of its class holds can
never be sent.

Routing
-------

The port's host is domain ``SRC_DOMAIN``. Each destination domain ``d`` owns two windows, numbered
``w = 2d + j`` with ``j`` 0 or 1. A window has a 64-bit base, a size of ``2^k`` bytes (``k`` from 12 to
48) and an enable bit. A request's address is ``{DW2, DW3[31:2], 2'b00}`` for 4DW headers and
``{32'b0, DW2[31:2], 2'b00}`` for 3DW headers.

- A request hits window ``w`` when the window is enabled and ``addr[63:k]`` equals ``base[63:k]``. The
  lowest-numbered hit wins and gives the destination domain ``d`` and ``j``. The window is split into
  eight segments, and the segment is ``addr[k-1:k-3]``. The segment size bits are ``s = k - 3``.
- A request's requester ID must equal an entry of the port's requester table whose valid bit is set.
  The lowest such entry number is the requester slot.
- A completion routes by ID. Bits 7:4 of its requester ID (DW2[31:16]) are the destination domain and
  bits 3:0 are the requester slot, as the requester-ID rewrite wrote them when the request crossed.
  Completions are not checked against windows or the requester table.

A TLP is discarded when one of the reasons below holds. It is counted once, under the first reason in
the table that applies. Its beats are taken from ``rx`` and dropped. Its credits (one header credit and
``beats`` data credits of its credit class, with ``beats`` taken from the Length field) are returned at
once, within 8 cycles after its last beat crosses ``rx`` when no other class has a return pending.

=====================  ==================================================================
counter                reason
=====================  ==================================================================
``DISCARD_TYPE``       a Fmt and Type that the block does not carry
``DISCARD_MALFORMED``  a carried TLP with more than 8 payload beats (512 bytes)
``DISCARD_NOWIN``      a request that hits no window, or a completion whose domain is
                       ``DOMAINS`` or more
``DISCARD_NOREQ``      a request whose requester ID is not in the requester table
``DISCARD_CONTAINED``  a TLP whose destination domain is contained
=====================  ==================================================================

Quotas and landing pools
------------------------

The partition holds 256 header entries and 256 data slots of 64 bytes. One header credit is one header
entry, and one data credit is one slot (one 512-bit beat). The credits given to the transaction layer
for each class are fixed. They equal the landing pool of that class:

=====  ==============  ============
class  header credits  data credits
=====  ==============  ============
P      16              60
NP     16              8
Cpl    16              60
=====  ==============  ============

Each domain also has a quota for each class, in header entries and data slots, and each queue (one
domain and class) is charged against its own quota. An admitted TLP charges to its queue's quota what
fits, and the rest to the landing pool of its class:

- Its header entry goes to the quota when ``hdr_used < hdr_quota``, and to the pool otherwise.
- As many of its slots as the free data quota (``data_quota - data_used``) holds go to the quota, and
  the others go to the pool.

The credits of the quota part go back to the transaction layer at once, within 8 cycles after the
TLP's last beat crosses ``rx`` when no other class has a return pending. The pool part stays charged to
the queue.

When a TLP leaves the buffer or is flushed, its header entry and slots are released (``rel_valid``
inside the partition). The release takes them off the queue's pool charge first, as far as the queue
holds pool entries and slots, and off its quota charge for the rest. The credits of the pool part go
back to the transaction layer then. A pool charge therefore moves onto the quota when a TLP of the
same queue leaves, and pool credits can come back before the TLP that took them has left.

The release reaches the quota's room up to four cycles later. An admission of the same domain and
class in the release cycle or in the three cycles after it may or may not count the release in
``used``, and a later admission always does. The testbench therefore does not predict the split
between quota and pool. It checks the credit rules below.

Admission also needs one free header entry and ``beats`` free slots. This fails only when software has
broken the quota rule (see Software rules), and the TLP then waits with ``rx_ready`` low until space
frees. No TLP waits for a quota.

The reset quotas share out what the pools leave:

=======================  ======================================  ==========
field                    reset value                             8 domains
=======================  ======================================  ==========
header, every class      ``floor((256 - 48) / (3 * DOMAINS))``   8
data, P and Cpl          ``floor((256 - 128) / (2 * DOMAINS))``  8
data, NP                 0                                       0
=======================  ======================================  ==========

Credit return
-------------

In a cycle with ``crd_valid`` high the transaction layer adds ``crd_hdr`` header credits and
``crd_data`` data credits to class ``crd_class``. Returns are summed for each class inside the block
and sent one class per cycle, round robin over the classes that have credits to return. The order of
classes and the split of a sum over cycles are free.

``crd_active`` is high while the port's core logic is out of reset. While it is low the transaction
layer discards its credit counts and sends nothing, and ``crd_valid`` is low. After it rises the block
returns the initial credits (the pool sizes of the table above) as ordinary returns, in the first cycle
that ``crd_active`` is high or later.

The testbench checks, for each class:

- The credits that the transaction layer holds never exceed the pool of the class.
- Once no TLP is in the partition and no return is pending, they equal the pool.
- Every TLP that crosses ``rx`` leaves on ``tx``, is counted in exactly one discard counter, or is
  flushed from a contained domain.

Egress
------

``tx{p}_valid`` marks a beat. There is no handshake on each beat, and the switch core must take every
beat. A TLP leaves as ``max(1, beats)`` beats with sop on the first and eop on the last. A TLP without
payload (MRd, Cpl) leaves as one beat with ``tx{p}_data`` driven to 0. ``tx{p}_hdr`` and
``tx{p}_domain`` are valid on the sop beat, and the header and the first payload beat leave together.
Beats of one TLP can be separated by idle cycles when ``tx{p}_ready`` drops, and TLPs never interleave.

``tx{p}_ready`` has a ready latency of 8 beats. When ``tx{p}_ready`` is low in cycle t, at most 8 beats
leave after cycle t for as long as it stays low, and none after cycle t + 8. The partition's ``tx`` has
a ready latency of 5 beats from its own ``tx_ready`` pin. When the ready signal rises again, beats
resume some cycles later. The block ignores ``tx{p}_ready`` while the core is in reset.

Each port can send one beat every cycle and starts a TLP at most every second cycle. A queue (one
domain and class) that holds more than one TLP is granted once every three cycles at most. A TLP that
reaches an empty queue can leave two cycles after the one before it, so a queue that never backs up
keeps the port rate, and a backlogged one needs TLPs in other queues to reach it.

The partition's lookup group and header leave one cycle ahead of the first payload beat. The top
delays the partition's beats by two cycles and the header by three, so that they leave together.

=====  ====================================================  =====================================
cycle  partition                                             top
=====  ====================================================  =====================================
G      grant
G+2    ``lut_valid``, ``tx_hdr``, ``tx_domain`` at the pins  LUT address captured at the end
G+3    first beat (``tx_valid`` with ``tx_sop``)             LUT data into the rewrite register
G+4                                                          egress registers loaded at the end
G+5                                                          header and first beat at the pins
=====  ====================================================  =====================================

The grant to egress latency is therefore 5 cycles against a limit of 7. The grant-to-egress bench
measured 5 cycles on every one of 976 TLPs (landing check of commit f5d2250). An assertion in
``ntb_top`` checks the three cycles from ``lut_valid`` to the top's pins in simulation.

The top rewrites these header fields and passes every other bit unchanged:

========================  ====================================================================
TLP                       rewrite
========================  ====================================================================
request, address          ``{ADDR_LUT[lut_addr_index][63:s], addr[s-1:0]}``. A 4DW header takes
                          it in DW2 and DW3[31:2], a 3DW header takes bits 31:2 in DW2[31:2].
                          The PH bits stay.
request, requester ID     DW1[31:16] becomes ``{PROXY_BUS[d], RID_LUT[{SRC_DOMAIN, slot}][23:16]}``
completion, requester ID  DW2[31:16] becomes ``RID_LUT[requester ID[7:0]][15:0]``
========================  ====================================================================

``tx{p}_domain`` is the destination domain ``d``. The partition gives the indexes on its lookup group.
For a completion ``lut_is_cpl`` is 1, ``lut_rid_index`` is bits 7:0 of its requester ID, and
``lut_addr_index`` and ``lut_seg_bits`` are not used.

Egress credits
--------------

In a cycle with ``tx{p}_crd_valid`` high and ``tx{p}_crd_active`` high the block adds ``tx{p}_crd_hdr``
header and ``tx{p}_crd_data`` data credits to domain ``tx{p}_crd_domain`` and class ``tx{p}_crd_class``.
Credits given while ``tx{p}_crd_active`` is low are ignored, and so are class 3 and domains of
``DOMAINS`` or more. All credits are zero while ``tx{p}_crd_active`` is low.

``tx{p}_crd_active`` is high while the port's core logic is out of reset. When it rises the switch core
sends its initial credits for every domain and class, as ordinary credits, in the first cycle that it
sees ``tx{p}_crd_active`` high or later. When it falls the switch core discards its count of credits
given, and discards a TLP that the reset cut short. The block's counters are 8 bits (header) and 10
bits (data) for each domain and class, so the switch core never has more than 255 header or 1023 data
credits of one domain and class outstanding.

A TLP needs one header credit and ``beats`` data credits of its destination domain and class, and takes
them at its grant. A flushed TLP takes none.

Ordering
--------

Order is kept inside each domain of each port, and never across domains or ports. One TLP is earlier
than another when it crossed ``rx`` first. At egress:

- TLPs of one domain and class leave in arrival order. This holds for completions too.
- A posted TLP is never held back by a non-posted TLP or a completion.
- A non-posted TLP leaves after every earlier posted TLP of its domain, unless its IDO bit is set and
  no earlier posted TLP of its domain that has not yet left is in the same requester-ID bucket. RO
  gives a request no exemption.
- A completion leaves after every earlier posted TLP of its domain, unless its RO bit is set, or its
  IDO bit is set and no earlier posted TLP of its domain that has not yet left is in the bucket of the
  completion's completer ID.

The bucket of an ID is ``ID[3:0] ^ ID[7:4] ^ ID[11:8] ^ ID[15:12]``. Two TLPs with one ID always share a
bucket, so the rule never lets a TLP pass one from the same requester, as the table "Ordering Rules
Summary" of the PCI Express Base Specification demands. The rules hold however many posted TLPs leave
while a request waits. The order among TLPs that the rules leave free follows a round robin and is not
predicted by the testbench. Every TLP of a domain that is not contained leaves once the switch core
gives its credits and ``tx{p}_ready`` is high.

Containment
-----------

Each queue (the posted, non-posted and completion queue of every domain) has a timer. It counts the
cycles in which the queue's valid head waits for egress credits of its domain and class. It holds its
value while the partition's registered ``tx_ready`` is low, so a stall of the whole port contains no
domain. It clears when the queue's head is granted or no longer waits, and a grant to another queue of
the same domain leaves it as it is.

When the timer of any of its queues reaches ``CONTAIN_TIMEOUT`` the domain is contained and its bit in
``CONTAIN_STATUS`` is set. The bit is set between ``CONTAIN_TIMEOUT`` and ``CONTAIN_TIMEOUT + 8``
counted cycles after the wait began. A head's wait begins after its TLP's sop beat crosses ``rx``, and
no later than 8 cycles after its last beat has crossed and the TLP ahead of it in its queue has left on
``tx``. ``CONTAIN_TIMEOUT`` must be at least 16.

While a domain is contained:

- Every new TLP to it is discarded, counted in ``DISCARD_CONTAINED`` and its credits are returned.
- Its queued TLPs are flushed without credit or ordering checks. Their slots and entries are freed and
  their quota and pool charges are returned, but nothing leaves on ``tx`` and no lookup is made.
- A TLP to it that was already being stored is queued and then flushed.
- A TLP of it that was granted before it was contained still leaves, once ``tx{p}_ready`` allows it.

Software releases a domain by writing 1 to its bit of ``CONTAIN_RELEASE``. The release takes effect only
when all three queues of the domain are empty. Otherwise the write is ignored, the status bit stays set,
and software tries again. A release of a domain that is not contained does nothing.

Configuration bus
-----------------

The top sends one request at a time on the partition's configuration bus. ``cfg_req_valid`` is high for
exactly one cycle with the other request fields, and the top waits for ``cfg_rsp_valid`` before the
next request. ``cfg_rsp_valid`` is a one-cycle pulse within 4 cycles after the request. The partition
ignores a request in the first cycle after ``rst_n`` rises, and the top sends none then. A write has
taken effect by the cycle of its response. An unmapped address gives ``cfg_rsp_error`` and, for a
read, zero data.

AXI4-Lite
---------

The slave takes one write and one read at a time. ``s_axi_awready`` stays low from a write's address
handshake until its response handshake, and ``s_axi_arready`` likewise for reads. Address and data of
a write can come in either order or together. Every access is answered within 32 ``aclk`` cycles of
its last address or data handshake while ``s_axi_bready`` and ``s_axi_rready`` are high and neither
reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - response
   * - mapped address, full strobes
     - OKAY
   * - ``s_axi_wstrb`` not 4'hF
     - SLVERR, nothing changes
   * - unmapped address, at the top or in a port's map
     - SLVERR, reads return 0
   * - access taken before a core reset that the reset meets, any address but ``ID`` and ``STATUS``
     - SLVERR (see Requests that meet for the cycles around a reset)
   * - write to a read-only register
     - OKAY, nothing changes

A 64-bit LUT entry is written as two words. The low word goes into a staging register, and a write of
the high word commits both halves as one update of the entry that the high word addresses, whatever
entry the low word named. A LUT write goes to all four copies, and the response comes after the last.
Lookups are never delayed by writes or reads. A LUT read comes from copy 0 and returns that half of
the stored entry.

Top registers
-------------

Byte addresses on ``s_axi_awaddr`` and ``s_axi_araddr``. Unused bits read 0 and ignore writes
(``PROXY_BUS[d]`` bits 31:8, ``STATUS`` bits 31:1). Addresses not listed are unmapped.

=========================  =========================  ======  ===========  ================================
address                    name                       access  reset        fields
=========================  =========================  ======  ===========  ================================
0x0000                     ``ID``                     RO      0x4E544231   block identifier
0x0004                     ``STATUS``                 RO      0            [0] core in reset
0x0040 + 4d, d < 16        ``PROXY_BUS[d]``           RW      0            [7:0] proxy bus for domain d
0x1000 + 0x1000p + 4r      port p register at word r  port    port         r below 0x400
0x8000 + 8i, i < 256       ``ADDR_LUT_LO[i]``         RW      none         [31:0] low word, staged
0x8004 + 8i, i < 256       ``ADDR_LUT_HI[i]``         RW      none         [31:0] high word, commits entry i
0x9000 + 4i, i < 256       ``RID_LUT[i]``             RW      none         [31:16] proxy ID, [15:0] original
=========================  =========================  ======  ===========  ================================

``PROXY_BUS`` is reset by the core reset. The LUTs are not cleared by any reset and hold no defined
value after power-up, so software writes every entry before it is used. The address LUT's staging
register is cleared by either reset. A high-word write that has reached the core when an AXI reset
comes still commits the low word staged before it.
``STATUS[0]`` is 1 while the core is in reset. No read address is taken in that time
(``s_axi_arready`` is low), so ``STATUS`` and ``ID`` cannot be read during a core reset. A read of
``STATUS`` returns bit 0 set only when the read's address handshake came within 8 cycles of the first
cycle in which ``rst_n`` was sampled low.

Bits 23:16 of a ``RID_LUT`` entry become the device and function of the proxy requester ID. Software
sets them to the entry's own index, ``{source domain, requester slot}``, so that a returning completion
finds the entry again.

Partition registers
-------------------

Word addresses on ``cfg_req_addr``, 32 bits each. Unused bits read 0 and ignore writes. Addresses not
listed, and windows, quotas and status bits of domains ``DOMAINS`` or more, are unmapped.

======================  =====================  ======  ===========  ==========================================
word address            name                   access  reset        fields
======================  =====================  ======  ===========  ==========================================
0x000                   ``PORT_CTRL``          RW      0            [3:0] ``SRC_DOMAIN``
0x001                   ``CONTAIN_TIMEOUT``    RW      4096         [15:0] cycles
0x002                   ``CONTAIN_STATUS``     RO      0            [15:0] one bit per contained domain
0x003                   ``CONTAIN_RELEASE``    WO      0            [15:0] write 1 to release, reads 0
0x004                   ``DISCARD_NOWIN``      RO      0            [31:0] count, wraps
0x005                   ``DISCARD_NOREQ``      RO      0            [31:0] count, wraps
0x006                   ``DISCARD_TYPE``       RO      0            [31:0] count, wraps
0x007                   ``DISCARD_MALFORMED``  RO      0            [31:0] count, wraps
0x008                   ``DISCARD_CONTAINED``  RO      0            [31:0] count, wraps
0x010 + i, i < 16       ``REQ_TABLE[i]``       RW      0            [15:0] requester ID, [16] valid
0x040 + 4w              ``WIN_BASE_LO[w]``     RW      0            [31:12] base 31:12, staged
0x041 + 4w              ``WIN_BASE_HI[w]``     RW      0            [31:0] base 63:32, commits window w
0x042 + 4w              ``WIN_CTRL[w]``        RW      12           [5:0] ``SIZE_LOG2``, [8] enable
0x100 + 4d + c, c < 3   ``QUOTA[d][c]``        RW      see above    [7:0] header entries, [24:16] data slots
======================  =====================  ======  ===========  ==========================================

The port has one window staging register. A write of ``WIN_BASE_LO[w]`` loads it and marks it as
pending for window ``w``. A write of any ``WIN_BASE_HI[v]`` commits ``{HI, staged LO}`` as the base of
window ``v`` in one cycle, whichever window the low word named, and clears the pending mark. A read of
``WIN_BASE_LO[w]`` returns the staged word while it is pending for ``w``, and the committed low word
otherwise. Base bits 11:0 are not stored and read 0, and base bits below ``SIZE_LOG2`` take no part in
the match. ``SIZE_LOG2`` is
stored clamped to 12 to 48 and reads back clamped. Class ``c`` is 0 for P, 1 for NP and 2 for Cpl.
The quota reset values are those of Quotas and landing pools.

Software rules
--------------

- The sum of every domain's header quotas plus 48 must not exceed 256, and the sum of data quotas plus
  128 must not exceed 256.
- A quota is lowered only while its domain is contained or idle. Quotas can be raised at any time.
- A window is disabled before its base or size is changed, and it is not resized while TLPs that hit
  it are queued, because the segment size for the rewrite is read at egress.
- A window used by 3DW requests lies below 4 GB and its LUT entries translate below 4 GB. The block does
  not check this.
- A domain is released only when its queues have drained, and the write is repeated until the status
  bit clears.
- ``PROXY_BUS[d]`` and the ``RID_LUT`` entries are written before traffic uses them.

Resets
------

Each reset is asserted asynchronously at its pin. Its assertion and release are both synchronized in
its own clock domain, and every register takes a synchronous reset from there.

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 50

   * - reset
     - clock
     - minimum length
     - clears
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - every partition, the translation and egress registers, ``PROXY_BUS`` and the configuration
       bridge's core side
   * - ``aresetn``
     - ``aclk``
     - 8 ``aclk`` cycles (16 ``clk``)
     - the AXI slave and the address LUT staging register, which the core reset also clears

Outputs reach their reset values no later than 8 cycles of their own clock after the reset is first
sampled low. They leave them no earlier than the reset pin rises and no later than 8 cycles after it.
No port takes a transfer while the logic behind it is in reset.

A core reset alone:

- It empties every queue and drops every TLP in the partitions, including TLPs partly received or sent.
- It sets ``rx_ready``, ``crd_valid``, ``crd_active``, ``tx_valid``, ``lut_valid``, ``tx_crd_active`` and
  ``cfg_rsp_valid`` low, so both credit partners discard their credit state.
- It returns every partition register to its reset value, which disables every window, clears the
  requester tables and containment, and restores the reset quotas.
- It leaves the LUT contents as they were, except an entry whose write the reset interrupted.
- It leaves the AXI slave up. ``s_axi_awready`` and ``s_axi_arready`` are low while the core is in reset.

After it, ``crd_active`` and ``tx_crd_active`` rise, the block gives the initial credits on ``crd``,
and counts the switch core's new credits on ``tx_crd``.

An AXI reset alone clears the AXI slave. Its ready and valid outputs go low, an access in progress gets
no response, and the core's state and traffic go on untouched. A configuration write that has reached
the core completes whole, and all four copies of a LUT write that has started are written. Any other
write in progress is dropped whole, so the target holds either the old or the new value.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - AXI read and write pending together
     - The write is taken first when both requests are complete in one ``aclk`` cycle, so a read of
       the same address returns the new value. Otherwise the one completed first is served first.
   * - LUT write against lookups
     - Each lookup returns the old or the new whole entry, never a mix. The four copies can change in
       different cycles. A header that leaves before the write's address handshake carries the old
       entry, and one that leaves 3 or more cycles after ``s_axi_bvalid`` first rises carries the new
       one.
   * - window commit, ``WIN_CTRL``, requester table or ``PORT_CTRL`` write against lookups
     - A TLP is matched with the setting wholly before or wholly after the write. Either outcome holds
       for TLPs whose sop beat crosses ``rx`` from 8 cycles before the write's handshake (at the
       partition, its request) to its response. Earlier TLPs are matched with the old setting and
       later ones with the new. ``SRC_DOMAIN`` is read when the TLP is granted, so a TLP whose sop
       beat crosses ``rx`` before the write's response and that leaves after the write's handshake may
       carry either value.
   * - quota write against admission
     - An admission uses the quota wholly before or wholly after the write. TLPs whose sop beat crosses
       ``rx`` after the response see the new quota.
   * - release against traffic
     - A TLP admitted before the release takes effect is discarded as contained, and one admitted
       after it is queued normally. Either outcome holds for TLPs whose sop beat crosses ``rx`` from
       8 cycles before the write's handshake (at the partition, its request) to its response.
   * - release and admission of one domain and class within four cycles
     - Both are applied. Whether the admission sees the release is free (see Quotas and landing
       pools).
   * - credit returns of several classes at once
     - Each class's credits are summed and sent in turn, one class a cycle. The order is free and no
       credit is lost.
   * - ``tx_crd`` credits while ``tx{p}_crd_active`` is low
     - Ignored. The switch core sends its initial credits again once ``tx{p}_crd_active`` is high.
   * - core reset during an AXI access
     - SLVERR when the span from the address handshake to the response meets the cycles from 8 after
       ``rst_n`` is first sampled low to its rise, OKAY when the span ends before that first low
       sample or begins more than 8 cycles after the rise, either otherwise, except for ``ID`` and
       ``STATUS``. A LUT write that gets SLVERR may have reached some copies and not others, so
       software writes it again.
   * - core reset during a LUT write, lookup, window commit, release or quota write
     - Traffic and lookups stop, the partition registers return to their reset values whatever the
       write did, and the AXI access follows the row above. Credits restart on both interfaces.
   * - core reset during credit returns
     - ``crd_active`` falls and the transaction layer drops its counts, so returns in flight are lost
       on purpose. The initial credits follow the release.
   * - AXI reset during a configuration write or LUT write
     - The target holds the old or the new value, never a mix, and no response is given. The first
       access after ``aresetn`` rises is served normally.
   * - both resets together, in either order of release
     - Each side behaves as for its own reset alone. The first access after the later release is
       served normally.
