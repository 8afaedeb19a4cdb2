======================================
Gate simulation of the synthesized top
======================================

``top_signoff_1`` was the top's first whole sign-off run, on the RTL of ``efdcfb7`` with no routed top. Apart from
the layout checks, which had no database to read, its gate simulation failed every one of the twelve bench runs
on the synthesized netlist, at every seed::

    fail synth/test=workload: ... BENCH FAIL workload at 222.716 ns: port 3: frame 3585 port 3 len 64
        predicted OK (sent 202.2 to 204.8 ns): byte 0 is ba, expected 37

The RTL passes the same runs. Synthesizing ``top_cell_stage`` alone with Yosys and putting it in the RTL bench
reproduced the failure at the same time and frame, with and without its clock gate, so the netlist and not the
simulation differed. After ``proc`` Yosys had driven port 3's retiring pointer with an unknown value::

    assign \g_port[3].ptr  = 10'hxxx;

That pointer is ``entry_ptr[oldest*10 +: 10]`` with ``oldest`` 6 or 7, which lies inside the 80-bit vector, and
the same select synthesized correctly when tried in a module of its own, so the cause inside Yosys was not found.
Mapping turned the unknown into a constant, so port 3's head, tail and append pointers were wrong. The select is
now a two-way mux of the two slots' constant part selects (``120cc38``).

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - bench runs passing in gate simulation
   * - ``top_signoff_1``
     - top synthesized from ``efdcfb7``
     - 0 of 12
   * - ``top_gatesim_2``
     - top synthesized from ``120cc38``
     - 12 of 12

Not checked: the other unknowns that ``proc`` leaves in the top are the usual don't-care arms of unassigned
branches, and no tool compares the netlist with the RTL formally until the top has a routed database, since the
sign-off equivalence check reads it. The top's placement and tree figures in the README were taken before the fix.
