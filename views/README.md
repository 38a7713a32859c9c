# Hand-off views

The abstract (`pwc.lef`) and the timing models at SS, TT and FF (`pwc_SS.lib`, `pwc_TT.lib`, `pwc_FF.lib`) of the
final database. They are written by `make handoff` (`flow/views.tcl`) and copied here by `make views`, never edited by
hand. Sign-off's `rebuilt` check compares them with the ones that `make handoff` builds; `make check_views` holds them
to the RTL's ports and the specification's pin edges and budgets. GDS, netlist, SPEF and SDC are built by
`make handoff` into `build/pwc/handoff/` and are not committed.
