Stream pin register (rate_est-route12)
======================================

Hold at the top's stream inputs was the thinnest margin of the design: +4.1 ps
in sign-off (rate_est-signoff2) and +1.5 ps in flat timing at FF (flat-3,
``lvl_data[245]`` into a skid register of stream 7). The input ports have a
minimum delay of 0 and FF hold carries 10 ps of uncertainty, so every
``lvl_data`` pin needs a few hold cells. In the old ``ingress_stage`` the same
pins also fed the enable mux of the pin and skid registers, and ``lvl_valid``
drove the load enables of all 64 data flops of its stream. The hold cells on
``lvl_data`` therefore sat in front of a mux whose select came from
``lvl_valid``, which carries the 340 ps input budget, and repair spread into
that select tree too. With hold margins of 10 and 8 ps, rate_est-route10
missed setup by 56.4 ps (TNS -5,274 ps) on those paths, so the margins stayed
at 5 and 3 ps and hold stayed thin.

We changed the RTL and not the repair. ``lvl_data`` now lands on a pin
register that loads in every cycle with nothing in front of it, and
``lvl_valid`` reaches a single flop through an AND with the registered ready.
Two skid entries behind the pin register hold the words still in flight when
the spine stage stops, and ready is computed from the stored words and the
previous ready, so it still comes from a flop and never sees ``lvl_valid``.
A hold cell on a stream pin now delays nothing but that pin. The pin-to-rate
latency stays 15 cycles (``isolated`` run) and the lane occupancy of the
``workload`` run stays 100%. The stage has 32 more data flops per stream, and
the top's synthesized count grew from 33,584 to 33,883 cells.

The layout was then built with hold margins of 10 ps at the clock tree and
8 ps at global routing, now the settings, and timed by the sign-off command's
timing group (rate_est-timing12) and by flat timing over both levels
(flat-8 to flat-11, on the four slices of rate_slice-signoff7).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - rate_est-signoff2, flat-3 (margins 5 and 3)
     - rate_est-route10 (margins 10 and 8)
     - rate_est-route12, rate_est-timing12, flat-8 to flat-11 (margins 10 and 8)
   * - Setup at SS, sign-off (top with slice views)
     - +51.3 ps
     - -56.4 ps (routed, flow timing)
     - +37.6 ps
   * - Hold at FF, sign-off
     - +4.1 ps
     -
     - +8.7 ps
   * - Flat setup at SS, mode func
     - +30.2 ps
     -
     - +18.0 ps (``lvl_ready[8]`` output)
   * - Flat hold at FF, top input ports
     - +1.5 ps
     -
     - +10.6 ps (``lvl_data[504]`` into a pin register)
   * - Flat hold at FF, all paths
     - +1.5 ps
     -
     - +9.5 ps (a scan path in ``rate_sum``)
   * - Flat skew SS and FF, insertion SS
     - 38.1, 19.1, 496.6 ps
     -
     - 35.6, 26.8, 486.2 ps
   * - Top cells after routing, cell area
     - 46,426, 6,212 um2
     -
     - 48,622, 6,568 um2
   * - Hold cells (flow count)
     - 3,692, 4.3%
     -
     - 3,972, 4.3%

The worst setup paths of rate_est-timing12 are no longer at the stream pins.
They are a slice scan input (+37.6 ps) and the ``rate_sum`` accumulators
(+40.4 ps). The worst stream-pin setup path in flat timing has +56.9 ps.

We also checked ``rate_ready`` into ``egress``, which has the same shape: its
value drives the load enables of the rate port register. In rate_est-timing12
its worst setup is +72.0 ps at SS (``rate_ready`` to ``main_q[22]``) and its
worst hold +31.7 ps at FF, so the larger margins cost it nothing and
``egress`` is unchanged. Its hold need is small because a single port feeds a
buffer tree, whose delay already covers most of the hold window.

Not run on this layout: the rest of the sign-off groups, which the whole run
after the post-route repair stage covers.

.. code-block:: text

    slack max setup 0.037624 u_slice_ne/scan_in[2]                     scan_in[22]
    slack min hold  0.008703 u_ingress.g_stream[15].u_stage.pin_q[24]$_DFF_P_/D lvl_data[504]
    slack max setup 0.072019 u_egress.main_q[22]$_DFFE_PP_/D           rate_ready
    slack min hold  0.031682 u_egress.skid_valid_q$_SDFFE_PP0P_/D      rate_ready
    figures: setup_slack_ns=0.037624 hold_slack_ns=0.008703
