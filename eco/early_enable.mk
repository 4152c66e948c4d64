# early data enable: the second revision's sources with a second patch on top
eco_copy := $(BUILD)/revb_eco/src
# both patches are named, so that a checkout without one stops here instead of building the second revision
eco_patches = $(revb_patches) eco/early_enable/rtl.patch eco/early_enable/tb.patch
eco_inputs = $(revb_inputs) $(eco_patches) eco/early_enable.mk

.PHONY: revb-eco-sources

revb-eco-sources: $(eco_copy)/sources.sig

$(BUILD)/revb_eco/sources.sig: FORCE
	@flow/stamp.sh $@ $(eco_inputs)

$(eco_copy)/sources.sig: $(BUILD)/revb_eco/sources.sig
	rm -rf $(eco_copy).new
	mkdir -p $(eco_copy).new
	cp -RL rtl tb models $(eco_copy).new
	for patch in $(eco_patches); do \
	    patch -d $(eco_copy).new -p1 --no-backup-if-mismatch --fuzz=0 --forward --batch -i $(CURDIR)/$$patch || exit 1; \
	done
	cp $< $(eco_copy).new/sources.sig
	rm -rf $(eco_copy)
	mv $(eco_copy).new $(eco_copy)
