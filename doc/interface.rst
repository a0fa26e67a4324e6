Hawthorn-NSE interface
======================

Hawthorn-NSE takes feedback tones and configuration on one 128-bit AXI4-Stream and returns one result packet per tone on another, in arrival order.
Both streams, the reset and the scan ports run on the single clock ``clk``.
The 288-bit sample bus crosses the block in two flop stages on the same clock and has no connection to the solver.
The solve arithmetic and the number formats are defined in the specification (sections Number formats and Solve order).

Ports
-----

The reset value is the value that an output holds in the cycles from edge A+3 to edge B+3 of the reset sequence below.
An output marked "none" is a data output with no reset, and its value then has no meaning.

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 7 9 12 37

   * - port
     - width
     - dir
     - edge
     - clock
     - reset value
     - description
   * - ``clk``
     - 1
     - in
     - north
     -
     -
     - core clock, 943 ps or 833 ps in functional mode by speed grade, 4 ns in shift mode
   * - ``rst_n``
     - 1
     - in
     - north
     - ``clk``
     -
     - reset, active low, synchronous, through a two-stage synchronizer
   * - ``s_axis_tdata[127:0]``
     - 128
     - in
     - north
     - ``clk``
     -
     - header, vector and configuration beats
   * - ``s_axis_tuser``
     - 1
     - in
     - north
     - ``clk``
     -
     - packet kind, read on the first beat only (0 feedback, 1 configuration)
   * - ``s_axis_tvalid``
     - 1
     - in
     - north
     - ``clk``
     -
     - source offers a beat
   * - ``s_axis_tlast``
     - 1
     - in
     - north
     - ``clk``
     -
     - last beat of a packet
   * - ``s_axis_tready``
     - 1
     - out
     - north
     - ``clk``
     - 0
     - ingest takes a beat, driven by a register
   * - ``m_axis_tdata[127:0]``
     - 128
     - out
     - south
     - ``clk``
     - none
     - status and result beats
   * - ``m_axis_tuser``
     - 1
     - out
     - south
     - ``clk``
     - 0
     - 1 on the status beat, 0 on result beats
   * - ``m_axis_tvalid``
     - 1
     - out
     - south
     - ``clk``
     - 0
     - block offers a beat, driven by a register
   * - ``m_axis_tlast``
     - 1
     - out
     - south
     - ``clk``
     - 0
     - 1 on the last beat of a result packet
   * - ``m_axis_tready``
     - 1
     - in
     - south
     - ``clk``
     -
     - sink takes a beat
   * - ``sample_bus_in[287:0]``
     - 288
     - in
     - west
     - ``clk``
     -
     - samples from the FFT
   * - ``sample_bus_out[287:0]``
     - 288
     - out
     - east
     - ``clk``
     - none (not reset)
     - samples to the MIMO equalizer, two cycles after they entered
   * - ``scan_en``
     - 1
     - in
     - north
     - ``clk``
     -
     - 1 selects scan shift and opens every clock gate, 0 in functional mode
   * - ``scan_in[15:0]``
     - 16
     - in
     - north
     - ``clk``
     -
     - scan chain inputs
   * - ``scan_out[15:0]``
     - 16
     - out
     - south
     - ``clk``
     - none
     - scan chain outputs, driven low until the chains are stitched

The stream and sample-bus outputs are driven by registers, and no path runs from an input port to an output port without a register.
Every input lands in a register, with two exceptions. ``scan_en`` is a test control that drives the scan multiplexers and clock gates directly. ``m_axis_tready`` drives the load enables of the output register and its skid buffer directly, because a sink's ready must take effect at the same edge under AXI4-Stream, so it fans out to about 400 register pins through a buffer tree.
``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` carry meaning only while ``m_axis_tvalid`` is high.

Port timing
~~~~~~~~~~~

The external delays below are the budgets of the neighbouring blocks, counted from the mean clock arrival at the port registers.
``rst_n`` enters the synchronizer and only needs to arrive within one period.
Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output sees a 10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
   * - ``s_axis_*``
     - functional (943 or 833 ps)
     - 0 to 380 ps
     - 0 to 380 ps
   * - ``m_axis_*``
     - functional
     - 0 to 450 ps
     - 0 to 450 ps
   * - ``sample_bus_*``
     - functional
     - 0 to 470 ps
     - 0 to 470 ps
   * - ``scan_*``
     - both
     - 0 to 25% of the period
     - 0 to 25% of the period
   * - every port
     - shift (4 ns)
     - 0 to 25% of the period
     - 0 to 25% of the period

Stream handshakes
-----------------

A beat is transferred at a rising edge of ``clk`` at which both TVALID and TREADY are high.
Both streams follow AXI4-Stream with TDATA, TUSER, TVALID, TREADY and TLAST only.
There are no TKEEP, TSTRB, TID or TDEST signals, and all 128 bits of a beat are valid.
The two streams are independent, and the order of transfers between them is free.

Ingest (``s_axis``)
~~~~~~~~~~~~~~~~~~~

The block guarantees the following:

- ``s_axis_tready`` comes from a register, so it cannot depend on ``s_axis_tvalid`` in the same cycle.
- ``s_axis_tready`` is high except while the ingest writes the zero fill of a tone with absent vectors, while the next feedback bank is still owned by the solver, and in reset (see Reset). It falls two cycles after the beat that starts such a wait, so up to two further beats are taken and held until the wait ends.
- A transferred beat is lost only by a reset.

The source must do the following:

- Hold a beat (TDATA, TUSER and TLAST) and TVALID unchanged from the cycle in which TVALID rises until the beat is transferred.
- End each packet with TLAST and set TUSER on its first beat.
- End each sounding with a tone whose end-of-sounding bit is set. An open bank that receives no further packets is not solved.
- Send a one-beat no-op configuration packet after each reset, before its next real packet (see Reset).

TVALID may be low between the beats of a packet.

Output (``m_axis``)
~~~~~~~~~~~~~~~~~~~

The block guarantees the following:

- ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` come from registers, so they cannot depend on ``m_axis_tready`` in the same cycle.
- Once ``m_axis_tvalid`` is high, it stays high and the beat stays unchanged until the beat is transferred. Reset is the one exception, because it drops ``m_axis_tvalid`` at edge A+3 whatever is pending.
- Packets leave in the order in which their headers were accepted, each nine beats long, with none dropped or reordered under back-pressure.
- ``m_axis_tvalid`` can be low between beats of a packet.

The sink may hold ``m_axis_tready`` low for any number of cycles.
Back-pressure fills the 64-tone output buffer and stops the solver, and once the open feedback bank has filled as well, the ingest waits for the solver, after up to two further beats (see Ingest).
The flow resumes without loss once the sink takes beats again.
The sink must treat a beat with ``m_axis_tuser`` = 1 as the start of a new packet and drop any packet that it holds in part.

Ingest packets
--------------

TUSER on the first beat selects the packet kind (0 feedback, 1 configuration).
TUSER on later beats is ignored.

Feedback packet
~~~~~~~~~~~~~~~

.. list-table:: Header beat (beat 0)
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - tone number
   * - [19:16]
     - foreign presence mask, bit i for f_i
   * - [23:20]
     - own presence mask, bit k for s_k
   * - [24]
     - end of sounding
   * - others
     - ignored

The header is followed by two beats (word 0, then word 1) for each present vector.
The foreign vectors come first, then the own vectors, each set in ascending slot order.
The expected length is L = 1 + 2 x (number of set mask bits), with TLAST on beat L-1.
For example, masks 0101 (foreign) and 0010 (own) give seven beats: the header, f0 word 0, f0 word 1, f2 word 0, f2 word 1, s1 word 0 and s1 word 1.
A full tone has 17 beats.

.. list-table:: Element packing in a vector word (word h holds elements 4h to 4h+3)
   :header-rows: 1

   * - bits
     - content
   * - [15:0]
     - element 4h, I
   * - [31:16]
     - element 4h, Q
   * - [47:32]
     - element 4h+1, I
   * - [63:48]
     - element 4h+1, Q
   * - [79:64]
     - element 4h+2, I
   * - [95:80]
     - element 4h+2, Q
   * - [111:96]
     - element 4h+3, I
   * - [127:112]
     - element 4h+3, Q

Each part is a signed Q1.15 value (integer / 2^15).
Absent vectors are solved as zeros.
A packet whose TLAST comes before beat L-1 is short, and its missing words are zeros.
A packet whose beat L-1 lacks TLAST is long, and the beats after beat L-1 are discarded up to and including TLAST.
Either case sets the length-error bit of the tone's status, and the tone is still solved.

The tone number is carried to the status beat and is not used as an address.
Repeated or out-of-order tone numbers therefore have no effect on the solve or on the output order.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Configuration beat (beat 0)
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - [39:0]
     - threshold
     - 0
   * - [63]
     - no-op: the packet changes nothing
     -
   * - [79:64]
     - amplitude a_0
     - 0x8000
   * - [95:80]
     - amplitude a_1
     - 0x8000
   * - [111:96]
     - amplitude a_2
     - 0x8000
   * - [127:112]
     - amplitude a_3
     - 0x8000
   * - others
     - ignored
     -

A configuration packet should be one beat long.
Beats after the first are discarded up to and including TLAST.

Configuration registers
-----------------------

The configuration is the only software-visible state.
It is written as a whole by a configuration packet and has no read path, so it shows only in the results and in the kept masks of the status beat.

.. list-table::
   :header-rows: 1

   * - register
     - beat bits
     - format
     - reset value
   * - threshold
     - [39:0]
     - 40-bit unsigned, on the energy's integer scale (2^30 is an energy of 1.0)
     - 0
   * - a_0 to a_3
     - [79:64] to [127:112]
     - 16-bit unsigned Q1.15 (0x8000 is 1.0)
     - 0x8000
   * - no-op
     - [63]
     - 1 leaves the configuration and the open bank as they are
     - not stored

A vector is dropped when its energy is zero or below the threshold, so the reset threshold drops only zero vectors.
Amplitude a_k scales own stream k, and the reset value passes u_k through unchanged.

A configuration packet without the no-op bit replaces the threshold and all four amplitudes at once.
The new values apply to all tones whose header beat is accepted after the configuration beat, and to no earlier tone.
To keep that order, a configuration packet that arrives while the open feedback bank holds tones closes the bank first, and the new configuration starts with the first tone of the next bank.
A configuration packet that arrives while the open bank is empty only replaces the current configuration.
A reset returns all registers to their reset values.

Output packets
--------------

Each tone gives one packet of nine beats.

.. list-table:: Output beats
   :header-rows: 1

   * - beat
     - ``m_axis_tuser``
     - ``m_axis_tlast``
     - content
   * - 0
     - 1
     - 0
     - status
   * - 1, 2
     - 0
     - 0
     - w0 word 0, w0 word 1
   * - 3, 4
     - 0
     - 0
     - w1 word 0, w1 word 1
   * - 5, 6
     - 0
     - 0
     - w2 word 0, w2 word 1
   * - 7, 8
     - 0
     - 0 on beat 7, 1 on beat 8
     - w3 word 0, w3 word 1

The result words use the element packing of the ingest.
A dropped or absent own vector gives a zero stream.

.. list-table:: Status beat
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - tone number
   * - [19:16]
     - foreign presence mask, as received
   * - [23:20]
     - own presence mask, as received
   * - [24]
     - end of sounding
   * - [25]
     - length error
   * - [26]
     - saturation: a narrowing of an element or coefficient to Q1.15 saturated
   * - [31:28]
     - foreign kept mask: bit i set where q_i was not dropped
   * - [35:32]
     - own kept mask: bit k set where u_k was not dropped
   * - [39:36]
     - foreign energy flags: bit i set where the energy of f_i at its drop test exceeded 1.0
   * - [43:40]
     - own energy flags, the same for s_k
   * - [47:44]
     - foreign dropped mask: bit i set where f_i was present as received (bit 16+i) and was dropped (bit 28+i clear)
   * - [51:48]
     - own dropped mask: bit k set where s_k was present as received (bit 20+k) and was dropped (bit 32+k clear)
   * - others
     - zero

This is the status beat of releases 1.1 and 2.0.
In release 1.0 bits [51:44] are zero, and every other bit, beat and cycle is the same in all three releases.

A tone's packet starts once its eight words and its status are written to the output buffer.
The last tone of a sounding therefore leaves without waiting for later tones.

Throughput
----------

Every tone runs the same program, so a tone takes the same number of cycles whatever its masks.
The budget is 384 cycles a tone.
The block is built with two lanes, and the results would be the same at four.

The workload run of the testbench sends full tones with ``m_axis_tready`` held high and the ingest never starved, and prints two figures.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - ``FIGURE tone_cycles N``
     - largest interval in cycles between the transfers of the last beats of two successive tones, taken for each tone from the second on
     - 384
   * - ``FIGURE channel_cycles N``
     - cycles from the transfer of tone 1's header beat to the transfer of the last output beat of a 250-tone channel
     - 106,044 (100 us)

The sign-off goals ``bench_tone_cycles`` and ``bench_channel_cycles`` take these two figures.

The solver starts when the first bank closes, after 32 tones of 17 beats (544 cycles).
At the budget of 384 cycles a tone (96,000 for 250 tones) the channel stays below about 96,600 cycles, 9% inside the limit.
The workload run measured 369 cycles a tone and 92,821 cycles a channel (run ``record_4cea7b2``).

With ``m_axis_tready`` held high, a tone's last output beat comes within 512 cycles of the later of the beat that closed its bank and the last output beat of the tone before it (specification, Preload of the next tone).
A tone therefore never waits for the next sounding, for a later configuration packet or for slow feedback.

Pass-through
------------

In each cycle ``sample_bus_out`` equals ``sample_bus_in`` of two cycles earlier.
Both stages are rising-edge flops on ``clk`` with no reset, so the bus keeps running through a reset of the solver.
No other port affects it in functional mode.

Reset
-----

Edge A is the first rising edge of ``clk`` at which ``rst_n`` is sampled low, and edge B the first at which it is sampled high again.
``rst_n`` must stay low for at least 4 cycles of a running ``clk``.

.. list-table::
   :header-rows: 1

   * - edge
     - at the ports
   * - A+3
     - last edge at which a transfer completes, after which ``s_axis_tready`` and ``m_axis_tvalid`` are low in all cycles up to edge B+3
   * - A+4 to B+3
     - no transfer completes on either stream
   * - B+3
     - the logic leaves reset and runs normally in the following cycle
   * - B+4
     - first edge at which a transfer can complete, and ``s_axis_tready`` is high in the cycle before it

A reset discards all tones held in the block, solved or not, and returns the configuration to its reset values.
A tone whose packet has not fully left on ``m_axis`` by edge A+3 gives no further output, and a packet cut by the reset is not finished.
The source must send again any tone whose result it still needs.

A packet cut by the reset cannot be told from a new one at the ingest.
After each reset the ingest therefore discards beats up to and including the first TLAST, and the source must send one configuration packet with the no-op bit set before its next real packet.
Where the reset cut a packet and the source finishes it, that packet's TLAST ends the discard, and the no-op packet is then read and has no effect.
Where the reset fell between packets, the discard takes the no-op packet itself.
A packet whose first beat the source holds through the reset is discarded in the same way, and the no-op after it is read, so the source sends that packet again.
In both cases the first real packet after the no-op is read as a packet, and the configuration stays at its reset values until the source sends a new one.

Scan
----

Full scan has 16 chains of 681 or 682 flops, stitched by location from north to south.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
In shift mode ``clk`` runs at 4 ns and ``scan_en`` is high, which selects shift on all scan flops and opens all clock gates.
``scan_en`` must be low in functional mode.
Until the chains are stitched, in the RTL and the synthesized netlist, ``scan_out`` is driven low in every mode and through reset.
In the stitched netlist ``scan_out[n]`` is the output of the last flop of chain n.

Contention
----------

The table lists each place where two requests can meet on one address or resource, with the outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - Ingest of the next tone against a feedback bank that the solver still owns
     - After up to two further beats, the ingest waits with ``s_axis_tready`` low until the solver releases the bank (see Ingest). No beat is lost.
   * - Ingest write against solver read of the feedback SRAMs
     - They cannot meet. The ingest writes only the open bank, and the solver reads only a closed bank that it owns.
   * - Next beat against the zero fill of a tone with absent vectors
     - The zero fill goes first. After up to two further beats, ``s_axis_tready`` is low while it runs (see Ingest).
   * - Configuration packet against an open bank that holds tones
     - The bank closes first, and the new configuration starts with the next bank. A no-op packet closes nothing.
   * - Solver write against stream read on one output SRAM in one cycle
     - The write goes first and the read waits a cycle. The stream's content is unchanged and only its timing moves.
   * - Solved tone against a full output buffer
     - The solver stops while 64 solved tones are waiting and resumes as the stream drains them. No tone is overwritten.
   * - Load against lane result on the register file's write port
     - They cannot meet. Every writer reaches the write port at the same latency after issue, and issue is in order, one operation at a time. An RTL assertion checks for a second write in one cycle.
   * - Last tone of a sounding against a next tone that is not ready
     - Before the first preload the sequencer samples once whether the next tone is ready in a closed bank. If it is, the next tone's foreign words are preloaded during the current own sweep and its own words follow the last read of w_k. If not, no word is preloaded, the current tone finishes at once, and the next tone loads all of its words before its first energy operation. The results do not depend on when the next tone arrives.
   * - Reset against an ingest packet in flight
     - The packet is cut and its tone discarded. The ingest discards up to and including the first TLAST after the reset, and the no-op rule under Reset restores the framing.
   * - Reset against an output packet in flight
     - ``m_axis_tvalid`` drops at edge A+3 and the packet is not finished. The next packet starts with ``m_axis_tuser`` = 1, which restarts the sink's packet.
