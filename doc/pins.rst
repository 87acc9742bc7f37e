==========================================
Dispatch Matcher Prototype, Pins and Banks
==========================================

1. Bank plan
============

The LFE5U-85F in the CABGA381 package has 205 I/O pins in seven banks. The
board fixes the use of each bank. The ingress link lands on the upper left side
and the egress link on the upper right side, both in 2.5 V banks. The ZBT SRAM
fills the two top banks, the USB FIFO sits on the lower left side and the
reference oscillator, reset and status LEDs on the lower right side, all at
3.3 V. Bank 8 carries the configuration interface and no user signal. Pin
numbers, banks and pin functions are taken from the Project Trellis ECP5 device
database (LFE5U-85F, package CABGA381).

The banks and their supplies are listed below.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Interface
     - Pins used
     - Pins bonded
   * - 0
     - top
     - 3.3 V
     - ZBT SRAM address, control and data 35 to 33
     - 27
     - 27
   * - 1
     - top
     - 3.3 V
     - ZBT SRAM data 32 to 0
     - 33
     - 33
   * - 2
     - right, upper
     - 2.5 V
     - egress link, 4 data pairs and a clock pair
     - 10
     - 34
   * - 3
     - right, lower
     - 3.3 V
     - reference clock, reset, status LEDs
     - 6
     - 33
   * - 6
     - left, lower
     - 3.3 V
     - USB FIFO
     - 15
     - 33
   * - 7
     - left, upper
     - 2.5 V
     - ingress link, 8 data pairs and a clock pair
     - 18
     - 32
   * - 8
     - bottom
     - 3.3 V
     - configuration only
     - 0
     - 13

Each VCCIO is written in ``fpga/pins.lpf`` as a ``BANK n VCCIO v V`` statement.
nextpnr-ecp5 accepts these statements and ignores them. It derives the supply of each bank from
the I/O types placed in it and stops on a conflict, so the statements are there
for the checker and the board. Bank 7 holds only LVDS inputs, and the bitstream
then carries no VCCIO setting for it. Its 2.5 V is set by the board alone.

2. Pin table
============

Every port of ``dm_top`` is listed below. A differential port is the P pin of its
pair. The N pin is taken by the LVDS buffer and is never a port. The last column
gives the clock or reference function that the database records for the pin, so
that a later change can see which clock-capable pins are already taken.

=============  ===  =====  ====  ========  =========  ================  =============
Port           Pin  N pin  Bank  I/O type  Direction  Settings          Pin function
=============  ===  =====  ====  ========  =========  ================  =============
rx_clk_p       F2   E2     7     LVDS      input      DIFFRESISTOR=100  PCLKT7_0
rx_data_p[0]   F4   E3     7     LVDS      input      DIFFRESISTOR=100
rx_data_p[1]   E5   F5     7     LVDS      input      DIFFRESISTOR=100
rx_data_p[2]   A2   B1     7     LVDS      input      DIFFRESISTOR=100
rx_data_p[3]   C1   D1     7     LVDS      input      DIFFRESISTOR=100
rx_data_p[4]   D2   E1     7     LVDS      input      DIFFRESISTOR=100
rx_data_p[5]   H4   G5     7     LVDS      input      DIFFRESISTOR=100  GR_PCLK7_1
rx_data_p[6]   H5   H3     7     LVDS      input      DIFFRESISTOR=100  GR_PCLK7_0
rx_data_p[7]   G3   F3     7     LVDS      input      DIFFRESISTOR=100  PCLKT7_1
tx_clk_p       E20  F19    2     LVDS      output
tx_data_p[0]   K16  K17    2     LVDS      output
tx_data_p[1]   C20  D19    2     LVDS      output
tx_data_p[2]   G19  H20    2     LVDS      output                       GR_PCLK2_1
tx_data_p[3]   J19  K19    2     LVDS      output                       PCLKT2_1
sram_addr[0]   A6          0     LVCMOS33  output     SLEWRATE=FAST     ULC_GPLL1T_IN
sram_addr[1]   B6          0     LVCMOS33  output     SLEWRATE=FAST     ULC_GPLL1C_IN
sram_addr[2]   E6          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[3]   D6          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[4]   E7          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[5]   D7          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[6]   C6          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[7]   C7          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[8]   E8          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[9]   D8          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[10]  C8          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[11]  B8          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[12]  A7          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[13]  A8          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[14]  D9          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[15]  E9          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[16]  C9          0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[17]  D10         0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[18]  E10         0     LVCMOS33  output     SLEWRATE=FAST
sram_addr[19]  B9          0     LVCMOS33  output     SLEWRATE=FAST
sram_adv_ld    C10         0     LVCMOS33  output     SLEWRATE=FAST
sram_ce_n      B10         0     LVCMOS33  output     SLEWRATE=FAST     GR_PCLK0_0
sram_clk       A10         0     LVCMOS33  output     SLEWRATE=FAST     PCLKT0_1
sram_data[0]   B20         1     LVCMOS33  inout      SLEWRATE=FAST     URC_GPLL1C_IN
sram_data[1]   A19         1     LVCMOS33  inout      SLEWRATE=FAST     URC_GPLL1T_IN
sram_data[2]   B19         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[3]   A18         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[4]   B18         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[5]   A17         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[6]   C17         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[7]   B17         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[8]   D16         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[9]   C16         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[10]  B16         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[11]  A16         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[12]  E15         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[13]  D15         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[14]  C15         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[15]  B15         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[16]  A15         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[17]  E14         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[18]  D14         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[19]  C14         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[20]  A14         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[21]  E13         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[22]  D13         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[23]  C13         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[24]  B13         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[25]  A13         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[26]  A12         1     LVCMOS33  inout      SLEWRATE=FAST
sram_data[27]  E12         1     LVCMOS33  inout      SLEWRATE=FAST     GR_PCLK1_1
sram_data[28]  D12         1     LVCMOS33  inout      SLEWRATE=FAST     GR_PCLK1_0
sram_data[29]  C12         1     LVCMOS33  inout      SLEWRATE=FAST     PCLKC1_0
sram_data[30]  B12         1     LVCMOS33  inout      SLEWRATE=FAST     PCLKT1_0
sram_data[31]  E11         1     LVCMOS33  inout      SLEWRATE=FAST     PCLKC1_1
sram_data[32]  D11         1     LVCMOS33  inout      SLEWRATE=FAST     PCLKT1_1
sram_data[33]  C11         0     LVCMOS33  inout      SLEWRATE=FAST     PCLKC0_0
sram_data[34]  B11         0     LVCMOS33  inout      SLEWRATE=FAST     PCLKT0_0
sram_data[35]  A11         0     LVCMOS33  inout      SLEWRATE=FAST     PCLKC0_1
sram_we_n      A9          0     LVCMOS33  output     SLEWRATE=FAST     GR_PCLK0_1
usb_clk        P3          6     LVCMOS33  input                        LLC_GPLL0T_IN
usb_data[0]    J4          6     LVCMOS33  inout      SLEWRATE=FAST     GR_PCLK6_0
usb_data[1]    J5          6     LVCMOS33  inout      SLEWRATE=FAST
usb_data[2]    J3          6     LVCMOS33  inout      SLEWRATE=FAST     GR_PCLK6_1
usb_data[3]    K3          6     LVCMOS33  inout      SLEWRATE=FAST
usb_data[4]    K2          6     LVCMOS33  inout      SLEWRATE=FAST
usb_data[5]    J1          6     LVCMOS33  inout      SLEWRATE=FAST
usb_data[6]    H1          6     LVCMOS33  inout      SLEWRATE=FAST
usb_data[7]    K1          6     LVCMOS33  inout      SLEWRATE=FAST
usb_oe_n       G2          6     LVCMOS33  output     SLEWRATE=FAST     PCLKT6_1
usb_rd_n       L4          6     LVCMOS33  output     SLEWRATE=FAST
usb_rxf_n      K4          6     LVCMOS33  input
usb_siwu_n     F1          6     LVCMOS33  output     SLEWRATE=FAST     PCLKC6_1
usb_txe_n      K5          6     LVCMOS33  input                        VREF1_6
usb_wr_n       L5          6     LVCMOS33  output     SLEWRATE=FAST
ref_clk        U16         3     LVCMOS33  input                        LRC_GPLL0T_IN
reset_n        P20         3     LVCMOS33  input      PULLMODE=UP
status_led[0]  N19         3     LVCMOS33  output
status_led[1]  N20         3     LVCMOS33  output
status_led[2]  P19         3     LVCMOS33  output
status_led[3]  P18         3     LVCMOS33  output
=============  ===  =====  ====  ========  =========  ================  =============

The table is the output of ``scripts/check_pins.py --table``, and a test fails
when the two differ.

The status LEDs show ``rx_trained`` on ``status_led[0]``, ``resend_request`` on
``status_led[1]``, a domain reset pending or held (any ``reset_busy`` bit,
interface document, section 2) on ``status_led[2]``, and bit 24 of a
free-running core-clock counter on ``status_led[3]``, which toggles every
0.34 s.

3. I/O standards
================

The ingress pairs are LVDS inputs with the on-chip 100 ohm differential
termination (``DIFFRESISTOR=100``). The database holds this setting for PIOA and
PIOC of the left and right PIC tiles, which are the true pins of the A/B and C/D
pairs, so both kinds of pair in bank 7 can be terminated. The conditions that the
sysI/O guide places on the termination were not checked against its text.

The egress pairs are true LVDS outputs. One true LVDS driver is connected only to
the A/B pair of each PIO group (ECP5 and ECP5-5G sysI/O Usage Guide, section
sysI/O Buffer Overview), and the database offers the LVDS output type only on
PIOA of the left and right PIC tiles. Every egress P pin is therefore a PIOA of
bank 2.

The SRAM and USB pins are LVCMOS33. Outputs and bidirectional pins use the fast
slew rate because they run at 125 MHz and 60 MHz, and the drive strength is left
at its default. ``reset_n`` has the internal pull-up, so the design is held out of
reset when the board leaves the input open. The VREF1 pin of bank 6 (K5) carries
``usb_txe_n``, which is allowed because no referenced standard is used in that
bank.

4. Clock inputs
===============

The three board clocks enter on the pins below.

.. list-table:: Clock inputs
   :header-rows: 1

   * - Port
     - Pin (N pin)
     - Pin function
     - Frequency
     - Network reached
   * - ``rx_clk_p``
     - F2 (E2)
     - PCLKT7_0
     - 300 MHz
     - bank 7 edge clock ECLK0 through ECLKSYNCB
   * - ``usb_clk``
     - P3
     - LLC_GPLL0T_IN
     - 60 MHz
     - reference input of the lower left PLL (PLL C), whose output is carried
       on the primary clock network
   * - ``ref_clk``
     - U16
     - LRC_GPLL0T_IN
     - 25 MHz
     - reference input of the lower right PLL (PLL A)

The edge clock multiplexer of bank 7 takes the pins PCLKT7_0, PCLKT7_1, PCLKT6_0
and PCLKT6_1 and the outputs of the upper left and lower left PLLs. A GR_PCLK
pin can reach it only through general routing. The ingress clock pair is
therefore placed on PCLKT7_0, in the same PIO group as lane 7. The 150 MHz rx
clock is made from the edge clock by CLKDIVF and is carried on the primary clock
network.

``usb_clk`` is placed on LLC_GPLL0T_IN, the dedicated input of the lower left
PLL and the only PLL-dedicated input pair in bank 6. PLL C runs in zero-delay
feedback and cancels the delay of the clock tree, which the USB pin budget
needs (interface document, section 4.3). The primary clock pins of bank 6
(PCLKT6_0 and PCLKT6_1) reach a PLL only through general routing, which adds a
delay that the PLL cannot cancel. The complement pin P4 is left unused to keep
switching signals off the neighbour of the clock pin.

``ref_clk`` is placed on LRC_GPLL0T_IN, the only PLL-dedicated input in bank 3.
Its complement pin (T17) is left unused.

The LPF gives the three board clocks their frequencies with FREQUENCY
statements. nextpnr derives the constraints of the PLL outputs and of the CLKDIVF
outputs from them.

4.1 Egress edge clock
---------------------

The edge clock multiplexer of bank 2 takes the CLKOP and CLKOS outputs of both
right-side PLLs (lower right and upper right) and the PCLKT pins of banks 2 and 3,
so either right-side PLL can drive the egress edge clock. PLL A, which makes the
300 MHz tx edge clock on CLKOP and the 50 MHz core clock on CLKOS from a 600 MHz
VCO, is the lower right PLL because ``ref_clk`` reaches it on its dedicated input.
The dedicated inputs of the upper right PLL lie in bank 2 (C18, a 2.5 V bank) and
bank 1 (A19, taken by the SRAM data bus), so that PLL cannot take the oscillator
directly.

PLL B makes the 125 MHz SRAM clock and its shifted copy and is the upper right
PLL, beside the SRAM banks. Its reference is carried from U16 by general
routing, as in the placement run of section 7.2. This adds delay and jitter at the input of PLL B and leaves its phase
against PLL A unrelated. No path depends on that phase, because every crossing
between the sram domain and other domains is asynchronous.

5. Placement of the interfaces
==============================

The pins fix the die positions below, which the floorplan starts from.

.. list-table:: Interface positions
   :header-rows: 1

   * - Interface
     - PIO tiles
     - Clock resources
   * - ingress link
     - X0, Y20 to Y44
     - bank 7 ECLKSYNCB and CLKDIVF at X0/Y46
   * - egress link
     - X126, Y29 to Y44
     - bank 2 ECLKSYNCB and CLKDIVF at X126/Y46, PLL A at X124/Y94
   * - ZBT SRAM
     - Y0, X4 to X121
     - PLL B at X125/Y4
   * - USB FIFO
     - X0, Y47 to Y56, and Y92 for ``usb_clk``
     - PLL C at X2/Y94, left DCC at X3/Y46
   * - reference clock, reset, LEDs
     - X126, Y83 to Y92
     - PLL A at X124/Y94

6. Pin budget
=============

The design uses 109 of the 205 pins. Each differential port takes two pins, and
the count by interface is shown below.

.. list-table:: Pin budget
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
   * - ingress link (9 pairs)
     - 9
     - 18
   * - egress link (5 pairs)
     - 5
     - 10
   * - ZBT SRAM
     - 60
     - 60
   * - USB FIFO
     - 15
     - 15
   * - reference clock, reset, LEDs
     - 6
     - 6
   * - total
     - 95
     - 109

Bank 3 has room for about 8 board signals and carries 6, so the total is 109
rather than about 111. Of the 96 unused pins, 13 are configuration
pins of bank 8, and 83 are spare in banks 2 (24), 3 (27), 6 (18) and 7 (14).
Banks 0 and 1 have no spare pin. A signal that the board now ties, such as the
SRAM output enable or byte writes, cannot be added on the top side.

7. Checks
=========

7.1 Checker
-----------

The plan is checked by the command below. It reads the port list from
``rtl/top/dm_top.v`` when that file exists and from ``fpga/ports.txt`` otherwise
(``--top`` and ``--ports`` choose a file), and reads the device database from its
installed place (``--iodb``).

.. code-block:: sh

   python3 scripts/check_pins.py --lpf fpga/pins.lpf

It exits with 0 when the plan holds, 1 when a fault is found and 2 when it
cannot run (a missing or unreadable file, a package that the database lacks, or a
port declaration that it cannot evaluate). Each fault is printed with one of the
codes below.

.. list-table:: Fault codes
   :header-rows: 1

   * - Code
     - Fault
   * - ``no-locate``, ``no-io-type``
     - a port without a LOCATE or without an IO_TYPE
   * - ``unknown-port``, ``unplanned-port``
     - the LPF names a port that the top level lacks, or a port belongs to no
       interface of the plan
   * - ``no-pin``
     - a pin that the package does not have
   * - ``pin-shared``
     - two ports on one pin, counting the N pin of every differential port
   * - ``complement-pin``
     - a differential port on the N pin of a pair or on a pair without a bonded
       partner
   * - ``bank``, ``bank-8``
     - a pin outside the banks of its interface, or any pin of bank 8
   * - ``io-type``, ``vccio``
     - an I/O type that its interface does not use, or that does not fit the
       VCCIO of its bank (LVDS and LVCMOS25 at 2.5 V, LVCMOS33 at 3.3 V)
   * - ``bank-supply``
     - a BANK statement that differs from the plan, or a used bank without one
   * - ``lvds-output``
     - an LVDS output that is not on PIOA of a left or right bank
   * - ``termination``, ``attribute``
     - an ingress pair without ``DIFFRESISTOR=100``, an unknown setting or value,
       or a termination on an output or outside the left and right banks
   * - ``clock-pin``
     - ``rx_clk_p`` off a PCLKT pin of its bank, or ``usb_clk`` or ``ref_clk``
       off a PLL-dedicated input
   * - ``frequency``
     - a board clock without its FREQUENCY statement (300, 60 and 25 MHz), or
       a FREQUENCY on another port
   * - ``direction``
     - a port direction that differs from the plan
   * - ``side``
     - a bank of the database that lies on another side than the plan says
   * - ``lpf-syntax``, ``duplicate``
     - an LPF statement that is not understood or lacks its semicolon, or a port
       constrained twice

``tests/test_pins.py`` runs the checker on the plan, which must pass, and on 25
copies of the LPF that each hold one planted fault, each of which must fail with
its code. It also plants a wrong direction and an extra port in the port list, a
database whose bank 0 pins are moved to bank 6, unresolved and extra ports in a
Verilog header, and missing files, which must give exit status 2.

7.2 Placement run
-----------------

A placement run showed that nextpnr accepts the LPF. A top level with the same
ports as ``dm_top`` was written for it and is not kept in the repository. It
captures the ingress lanes with IDDRX2F on the bank 7 edge clock from
``rx_clk_p``, drives the egress lanes and clock with ODDRX2F on the bank 2 edge
clock from PLL A, drives the SRAM and USB data pins as tristate buses and uses
two EHXPLLL. It was synthesized with ``synth_ecp5`` and placed and routed with
nextpnr-ecp5 0.11.1 (``--85k --package CABGA381 --speed 8 --lpf
fpga/pins.lpf``). The results are listed below.

.. list-table:: Placement run results
   :header-rows: 1

   * - Item
     - Result
   * - I/O cells placed
     - 95 of 95, each on its LPF pin with its LPF I/O type and settings
   * - LVDS inputs
     - 9 pairs, each with DIFFRESISTOR 100 in the configuration
   * - LVDS outputs
     - 5 pairs on PIOA of bank 2
   * - ``rx_clk_p``
     - pin to PCLKT7_0 to ECLKSYNC0 of bank 7 on dedicated routing
   * - ``usb_clk``
     - pin to PCLKT6_0 to a left DCC
   * - ``ref_clk``
     - dedicated reference input of the lower right PLL
   * - PLL A, PLL B
     - placed at the lower right and upper right PLL sites
   * - bank 2 edge clock
     - from the lower right PLL, and from the upper right PLL in a second run
       with the two PLLs swapped
   * - routing and packing
     - routing completed, and ecppack packed the configuration

The run places pins and clocks only. The timing of the interfaces is not covered
here, and no board, signal integrity or ball escape check was made.

The placement run had ``usb_clk`` on PCLKT6_0 (H2). Since the move to
LLC_GPLL0T_IN (P3), the out-of-context runs of the host bridge route PLL C on
the lower left PLL site from that pin with its feedback on the primary clock
network (``runs/ooc_host.md``), and the whole design packs with three EHXPLLL
(``runs/usb_pll.md``).
