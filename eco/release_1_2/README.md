# Release 1.2 functional ECO (development only)

Release 1.2 was first planned as a functional ECO on release 1.1's final database. The files
here are that ECO: the RTL and bench patches, the netlist planner, the patch and route
sessions, the sign-off configuration with its `[frozen]` table, and the make targets
(`eco.mk`). The patched database passed equivalence, the frozen check and the size goals, but
its detailed route did not converge (runs/eco_1_2_dev.rst).

Release 1.2 is now built as a new layout run from the RTL with the patches applied, so
nothing in the build or in CI uses these files. They run as they stand at commit 445b61e,
where `eco.mk` is part of the Makefile and the patches apply to that commit's RTL and bench:

    git checkout 445b61e
    make finish && make eco_layout eco_finish
