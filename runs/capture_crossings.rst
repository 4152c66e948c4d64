Scan capture between the clock domains
======================================

The capture constraints of every top take hold from ``hclk`` registers to ``clk`` registers as a false path, and the integration notes used to say that both clocks come from the tester in one phase (design review G-3).
Pulsed together, a ``clk`` register fed from an ``hclk`` register captures the value launched by the same pulse, because the ``clk`` tree reaches its registers 181 ps (base) to 210 ps (second revision) after the ``hclk`` tree reaches its own.
The test patterns don't expect that.

The fix is the capture procedure.
The tester pulses one clock domain per capture cycle, ``clk`` or ``hclk`` and never both, and shift keeps both clocks together because every chain stays within one domain.
The capture constraints' reason, the specification (Clocks, resets and modes), the integration notes (Clocks and resets, Scan) and the constraints page now say so.
No constraint command changed, so the released layouts and their timing stay as they are.

Hold between the domains in capture
-----------------------------------

``scripts/capture_hold.tcl`` times the whole top with its four bank copies at the fast corner, with the routed netlists and extracted parasitics of the own checks, in two sessions.
``together`` drops the two hold exceptions between the domains, which is the tester pulsing both clocks in one capture cycle.
``separate`` drops them too and puts both clocks at twice the test period with ``hclk`` one test period after ``clk``, which is one domain per capture cycle.
It runs as ``make -f scripts/checks.mk BUILD=B BANK_DB=B/collector_bank/final.odb TOP_DB=B/zorilla_rsp/final.odb BANK_SPEF=... TOP_SPEF=... capture-hold`` for each revision's build folder B, with the extraction after the ECO stage (``11_eco.spef``, and ``final.spef`` after the metal-only change), on the layouts of release 1.1 (flow of commit 2a77be6).

.. list-table:: Worst hold between the domains, capture mode, fast corner
   :header-rows: 1

   * - Top
     - Pulses
     - ``hclk`` to ``clk``
     - Endpoints below 0
     - ``clk`` to ``hclk``
   * - base
     - together
     - -140.4 ps
     - 133
     - +177.6 ps
   * - base
     - separate
     - +9859.6 ps
     - 0
     - +10177.6 ps
   * - second revision
     - together
     - -171.4 ps
     - 133
     - +209.9 ps
   * - second revision
     - separate
     - +9828.6 ps
     - 0
     - +10209.9 ps
   * - second revision, after the metal-only change
     - together
     - -171.3 ps
     - 134
     - +210.0 ps
   * - second revision, after the metal-only change
     - separate
     - +9828.7 ps
     - 0
     - +10210.0 ps

Every ``clk`` register fed from an ``hclk`` register fails hold when both clocks are pulsed together, which is the 133 endpoints of the exception listed on the constraints page (134 with CONTROL bit 4's spare register).
The other direction holds in both sequences, because there the later tree is the launching one.
The worst path, base top, both pulsed together (``build/checks/capture_hold/together.rpt``):

::

   Startpoint: u_ahb.access_request$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: u_core_registers.u_request_sync.meta$_SDFF_PP1_ (rising edge-triggered flip-flop clocked by clk)
      0.0    0.0   clock hclk (rise edge)
     30.3   30.3   clock network delay (propagated)
     49.0   79.4 ^ u_ahb.access_request$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
      8.8   88.2 v _49830_/Y (NAND2x1_ASAP7_75t_R)
            88.2   data arrival time
    211.6  211.6   clock network delay (propagated)
     10.0  221.6   clock uncertainty
      7.0  228.6   library hold time
          -140.4   slack (VIOLATED)

With one domain per capture cycle the same path has a test period between launch and the capture edge that it could disturb, +9859.6 ps.
The script is a record of the procedure, not a check: the sign-off command's timing and crossing checks and the own flat timing keep the constraints as they stand.

Thin flat hold of the second revision's top in the scan modes
-------------------------------------------------------------

The own flat timing of the second revision's top reads +2.1 ps hold in shift and capture at the fast corner (+1.8 ps after the metal-only change), against +11.4 ps on the base top (own checks of release 1.1, ``final_flat_shift_FF.rpt``).
The path is the same in all three tops:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_directory.upd_ready$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    203.0  203.0   clock network delay (propagated)
      0.0  203.0 v input external delay
     16.5  220.0 v input13405/Y (BUFx3_ASAP7_75t_R)
     36.7  256.7 v u_core_reset.u_bypass.g_lane[1].u_select/Y (AO22x1_ASAP7_75t_R)
    242.9  242.9   clock network delay (propagated)
     10.0  252.9   clock uncertainty
      2.4  255.2   library hold time
             1.8   slack (MET)

In the scan modes ``test_mode`` selects ``rst_n`` through the reset bypass straight to the reset of ``u_directory.upd_ready``, 54 ps of cells and wire.
The port's minimum input delay of 0 counts from the mean clock arrival at the registers (203.0 ps in the flat design), and this flop's clock arrives 39.9 ps later than that mean, against 29.0 ps on the base top (183.1 and 212.1 ps).
The second revision's tree puts this leaf later, so the same path keeps less margin.
The sign-off command's timing check of the same top, which reads the banks from their timing views, gives +11.2 ps (eco_top_record).

G-3 does not bear on it.
The path starts at a port on ``clk`` and ends on ``clk``, so it is timed in shift and capture alike and no exception between the domains touches it.
The tester changes ``rst_n`` between its clock edges, well after the 0 ps that the constraints allow, so the margin seen here is against a bound stricter than the test procedure.
It stays listed in the README as a thin margin.
