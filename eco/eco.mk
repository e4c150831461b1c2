# final revision
# the patch goes to a copy, to keep rtl/ as signed off for the base revision
RTL_FINAL := build/rtl/final
RTL_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv))

.PHONY: rtl-final eco-edit eco-patch
rtl-final: $(RTL_FINAL)/patch.done

build/rtl/final.key: FORCE
	$(call key,eco/cut_through.patch $(RTL_SOURCES),)

# the patch must apply without fuzz, so that a change to rtl/ under it fails
# here instead of landing in a shifted place.
$(RTL_FINAL)/patch.done: build/rtl/final.key
	rm -rf $(RTL_FINAL)
	mkdir -p $(RTL_FINAL)
	cp -r rtl/. $(RTL_FINAL)/
	patch -d $(RTL_FINAL) -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/cut_through.patch
	cp $< $@

ifeq ($(VARIANT),final)
$(PB)/synth.key $(TB)/synth.key: $(RTL_FINAL)/patch.done
endif

# editing the patch
eco-edit: $(RTL_FINAL)/patch.done
	test ! -e build/rtl/edit || { echo "build/rtl/edit exists" >&2; exit 1; }
	cp -r $(RTL_FINAL) build/rtl/edit
	rm -f build/rtl/edit/patch.done

eco-patch:
	rm -rf build/rtl/diff
	mkdir -p build/rtl/diff
	cp -r rtl build/rtl/diff/a
	cp -r build/rtl/edit build/rtl/diff/b
	cd build/rtl/diff && { diff -ruN a b > patch || test $$? = 1; }
	sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' build/rtl/diff/patch > eco/cut_through.patch
