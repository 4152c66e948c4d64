# second revision: a copy of the frozen sources with the revision's patches applied
revb_copy := $(BUILD)/revb/src
revb_patches = $(wildcard eco/revb/rtl.patch eco/revb/tb.patch)
revb_inputs = $(shell find rtl tb models -type f | LC_ALL=C sort) $(revb_patches) eco/revb.mk

.PHONY: revb-sources

revb-sources: $(revb_copy)/sources.sig

$(BUILD)/revb/sources.sig: FORCE
	@flow/stamp.sh $@ $(revb_inputs)

# The copy is patched beside the old one and replaces it only when every hunk
# applies exactly, so a patch that has gone stale stops the build.
$(revb_copy)/sources.sig: $(BUILD)/revb/sources.sig
	rm -rf $(revb_copy).new
	mkdir -p $(revb_copy).new
	cp -RL rtl tb models $(revb_copy).new
	for patch in $(revb_patches); do \
	    patch -d $(revb_copy).new -p1 --no-backup-if-mismatch --fuzz=0 --forward --batch -i $(CURDIR)/$$patch || exit 1; \
	done
	cp $< $(revb_copy).new/sources.sig
	rm -rf $(revb_copy)
	mv $(revb_copy).new $(revb_copy)
