# Back-end targets of the block

.PHONY: cts route final gds

cts: synth
	$(ORFS) cts

route: synth
	$(ORFS) route

final: synth
	$(ORFS) finish

gds: synth
	$(ORFS) gds
