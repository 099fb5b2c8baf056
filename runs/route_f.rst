SRAM clock spine (``route_f``)
==============================

In ``route_e`` the port registers lay 37.5 ps from the mean clock arrival at
the slow corner, against the 30 ps of the plan. The sign-off command's clock
check named the same register at every corner::

  port_skew/func/SS/clk pass 0.037493 ns (at most 0.0588),
    u_rxbar.gen_reader[6].u_agen.shift_q[1]$_DFF_P_/CLK at 0.3025, mean 0.265

That flop is the first of scan chain 10, since its ``SI`` is fed from
``scan_in[10]`` through the hold buffers, and the chains' end flops count as
port registers. It sits on the crossbar gate's branch. Timing the routed
database flop by flop showed the whole branch late: its 2,788 flops arrived
about 23 ps after the mean of all flops and up to 36 ps after it, while every
other branch lay within a few picoseconds of the mean.

The cause was the SRAM clock hook-up after the tree. Each macro's buffer was
hung on the tree net whose arrival came nearest to 60 ps ahead of the
registers, and that was the gate's output net itself for 18 of the 20
macros. The net thus carried 18 wires of up to 200 um across the core besides
its own tree, which slowed and spoilt the slew of everything behind it, the
macro buffers included.

The clock-tree stage now builds a spine for the macros from the gate's
output: one ``BUFx16f`` per macro row at the middle of the row's clock pins,
fed straight from the gate, and one ``BUFx6f`` beside each clock pin. The
gate's output net gains only two short loads. The spine was sized at the
tree stage from the stage delays of a first version, which had a further
buffer beside the gate, ``BUFx12`` at the rows and ``BUFx4`` at the pins.
That one balanced the branch but brought the macro clocks 54 to 69 ps after
the register mean, because each of its three stages took about 50 ps at the
slow corner. Dropping the buffer at the gate and taking the rows straight from
it saved one stage. A row buffer at the middle of its row keeps the two
wires from the gate short, where four quarter buffers made them longer and
slowed the branch by 30 ps again. Smaller pin buffers load the row nets less,
and ``BUFx6f`` gave the earliest clocks while keeping the macro clock slew at
45 ps at the slow corner (``BUFx4``: 65 ps).

The layout was rebuilt from synthesis with ``make signoff`` at commit
``662febe`` with an empty build folder, in 18 minutes on 8 layout threads::

  SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  port_skew/func/SS/clk pass 0.011543 ns (at most 0.0588),
    u_rxbar.gen_reader[6].u_agen.shift_q[1]$_DFF_P_/CLK at 0.267, mean 0.2555
  setup/func/SS pass 0.044377 ns (at least 0)
  hold/func/FF pass 0.009877 ns (at least 0)
  CHECK idle_power PASS 14.6% <=15%

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_e``
     - ``route_f``
   * - port registers from the mean, slow / typical / fast
     - 37.5 / 24.3 / 18.1 ps
     - 11.5 / 6.2 / 4.6 ps
   * - register clock skew (sign-off)
     - 72.4 ps
     - 36.4 ps
   * - mean register arrival, slow corner
     - 265 ps
     - 255 ps
   * - SRAM clocks ahead of the register mean, after the tree's repair
     - -62.8 to +5.8 ps
     - -1.5 to +15.1 ps
   * - hold buffers, counted by name in the routed netlist
     - 1,315
     - 893
   * - setup slack, func, slow corner
     - +40.5 ps
     - +44.4 ps
   * - hold slack, fast corner (func, shift)
     - +9.6, +10.1 ps
     - +9.9, +9.9 ps
   * - placed cells
     - 59,778
     - 59,265
   * - SLVT share
     - 7.0%
     - 4.6%
   * - idle power at TT (SS)
     - 14.6% (19.1%)
     - 14.6% (18.6%)

The 60 ps advance of the plan is still not reached, since the crossbar branch
reaches its registers only about 100 ps after the gate, and two buffer stages
to macros spread over the core take most of that. The variants of the spine
were timed at the tree stage with wires estimated from the placement, not
routed. The count of 1,238 hold buffers given for ``route_e`` before summed
the stage reports; the count by name above is the one that both layouts share.
