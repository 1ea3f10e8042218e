First placement
===============

The first placed runs of the whole design (``make place``), at the slow corner
with 5% OCV, ideal clocks, scan flops swapped and 16 chains stitched.

Six engines, commit a4cdc0e. Three core_clk endpoints failed. The worst path
ran from the engine's accept state through a chain of full adders into the
end-of-block bound and the engine's ``free`` flop, ending in a weak gate on a
long wire::

  Startpoint: g_engine[4].u_engine.u_accept.b_take$_DFFE_PP_
  Endpoint: g_engine[4].u_engine.free$_DFF_P_
     1   13.3  177.9   88.1  642.8 ^ _206168_/Y (AOI21x1_ASAP7_75t_L)
                             -41.5   slack (VIOLATED)

The other two ran from the column bus stages into the engines (-8.8 and -1.7
ps). The forwarded clocks fch_fwd0 to fch_fwd7 fail by about 70 ps at
placement, as expected with ideal clocks: the data pays the launch flop's
clock to output and the port buffer, while the forwarded clock has no tree
yet. They are judged after the clock tree.

Four engines, commit f092255, with the table banks in the tile channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Six engines
     - Four engines
   * - core_clk WNS (ps)
     - -41.5
     - 0.0 (worst +1.7)
   * - core_clk failing endpoints
     - 3
     - 0
   * - fch_clk WNS (ps)
     - 0.0
     - -8.3
   * - Placed cells (taps included)
     - 126,670
     - 93,747
   * - SLVT share
     - 7.1%
     - 6.6%

The placer's seed moves the worst slack by 25 to 50 ps on this design, so
the four-engine result is not yet a margin. The engine's bound path is being
pipelined in the RTL. The fch_clk miss is one path, not yet read.
