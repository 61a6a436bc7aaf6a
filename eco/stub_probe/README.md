# B1 route from prewired stubs

These scripts draw a V1 and a short M2 stub on the spare pins of a base final database,
make the B1 spare-cell edit on that database, and route the changed nets from the
base's V1 places, so that the router reaches every pin on M2 and draws no V1. They are not
part of make. They read flow/eco_splice.py and flow/*.tcl of this checkout and write only
into the probe folder.

## Files

| file | use |
|---|---|
| run.sh | driver, one stage after the other into a probe folder laid out like build/ |
| env.sh | the kit paths of the Makefile (TECH_LEF, CELL_LEFS, LIBERTY_FILES, ...) |
| capped.sh | runs a command in its own process group and ends it when one process passes CAP_MB |
| shapes.py | shape index of M1, V1 and M2 around the spare clusters, and the spacing tests |
| prewire.py | V1 and M2 stub on every free spare output (a net of its own, `<instance>_<pin>`), and with --inputs on every tie pin |
| eco_b1_prewired.patch | applied to a copy of flow/eco_b1.tcl: a prewired output counts as free, and its net is renamed to the B1 net |
| stub_route.py | hold_region, prepare, prepare_table, splice, inside and places steps of the stub route |
| stub_route.tcl | the scratch route: generated masters whose pins are the stubs, held nets special, M2-M7 |
| b1_final.tcl | fill, database, DEF and netlist as flow/eco_b1_final.tcl, without the Liberty files |
| write_def.py, renamed.py | DEF of the prewired base; base names of the used spares' output nets |
| write_netlist.tcl | netlist of the prewired base, for its structure and equiv checks |
| tie_chain.sh | prewire_inputs over every cluster in batches, each on the result of the one before |

## Order

    PROBE=<folder outside build/>
    BASE=<copy of the base's 9_final.odb>
    NETLIST=<copy of build/lopperblade_b1/1_synth.v>
    CELL_V1=<copy of build/lopperblade/cell_v1.txt>
    TIE_CLUSTERS="60 61 84" eco/stub_probe/run.sh $PROBE $BASE $NETLIST \
      prewire_inputs base_gds edit hold prepare route splice checks final b1_gds xor
    eco/stub_probe/run.sh $PROBE $BASE $NETLIST signoff     # needs more than 4 GB, see below

`prewire` in place of `prewire_inputs` draws the output stubs alone and keeps the base's
tie routes. `prewire_inputs` also takes up the tie-low nets of TIE_CLUSTERS (all clusters
when unset), draws a stub on each tie pin, legal against every other stub as another net,
and routes those tie nets again from the stubs. The route stages check that at least 14 GB
are available first. STUB_EXTEND=nm (with CELL_V1 set) grows the B1 stubs along free track
before the route, for pins without access.

`tie_chain.sh CHAIN BASE 12` takes up the tie nets of all 133 clusters, 12 clusters a
batch; one route of all of them passed 8 GB.

The sign-off stages (signoff, lvs) were stopped by capped.sh at 4 GB: the main process of
the sign-off command passes it while it compares the two DEF files (frozen) and in lvs.
