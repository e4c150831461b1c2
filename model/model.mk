MURPHI := model/murphi
RUN_MODEL := MODEL_OUT=build/model/murphi bash $(MURPHI)/run.sh
# one thread searches breadth first, so the counterexample is a shortest one
RUN_SHORTEST := MODEL_THREADS=1 $(RUN_MODEL)

.PHONY: model model-link model-pointer model-broken
model: model-link model-pointer model-broken

model-link:
	$(RUN_MODEL) link_base $(MURPHI)/link.m pass
	$(RUN_MODEL) link_cut $(MURPHI)/link.m pass CUT=true

model-pointer:
	$(RUN_MODEL) pointer_base $(MURPHI)/pointer.m pass
	$(RUN_MODEL) pointer_cut $(MURPHI)/pointer.m pass CUT=true
	$(RUN_MODEL) pointer_long_base $(MURPHI)/pointer.m pass MAXLEN=5 NBLK=4 CRD_R=1 RSV=0
	$(RUN_MODEL) pointer_long_cut $(MURPHI)/pointer.m pass CUT=true MAXLEN=5 NBLK=4 CRD_R=1 RSV=1
	$(RUN_MODEL) pointer_cut_rsv1 $(MURPHI)/pointer.m pass CUT=true MAXLEN=4 NBLK=4 CRD_R=1 RSV=1
	$(RUN_MODEL) pointer_cut_stream $(MURPHI)/pointer.m pass CUT=true NBAT=1 NE=1 MAXLEN=12

model-broken:
	$(RUN_MODEL) link_cut_no_floor $(MURPHI)/link.m "liveness property" CUT=true BREAK=1
	$(RUN_MODEL) link_base_class $(MURPHI)/link.m "beat class differs" BREAK=2
	$(RUN_MODEL) pointer_cut_bypass_first $(MURPHI)/pointer.m "bypassed beat is not the next one" CUT=true BREAK=1
	$(RUN_MODEL) pointer_base_no_forward $(MURPHI)/pointer.m "beat out of order or lost" BREAK=2
	$(RUN_MODEL) pointer_cut_rsv0 $(MURPHI)/pointer.m "liveness property" CUT=true MAXLEN=4 NBLK=4 CRD_R=1 RSV=0
	$(RUN_SHORTEST) pointer_cut_after_pf $(MURPHI)/pointer.m "bypassed beat is not the next one" CUT=true BREAK=3 NBAT=1 NE=1 MAXLEN=9
	$(RUN_SHORTEST) pointer_cut_prep_w1 $(MURPHI)/pointer.m "bypassed first beat does not open the batch" CUT=true BREAK=4
	$(RUN_SHORTEST) pointer_cut_roles $(MURPHI)/pointer.m "read of a slot that holds no beat" CUT=true BREAK=5 NBAT=1 NE=1 MAXLEN=9
