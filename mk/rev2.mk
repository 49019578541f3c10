# Revision 2 (release 1.3): the transport error indicator and the revision ID
# as a metal-only change on release 1.2's layouts (specification, Revision 2
# as a metal-only change). The patches in eco/rev2 are applied to a copy of
# rtl/, tb/ and model/, which the revision's synthesis, benches and sign-off
# configurations read.

REV2_DIR := build/eco/rev2
REV2_TREE := $(REV2_DIR)/tree
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py)

.PHONY: rev2-tree

rev2-tree: $(REV2_TREE)/applied.txt

$(REV2_TREE)/applied.txt: $(REV2_PATCHES) $(REV2_SOURCES)
	rm -rf $(REV2_TREE) && mkdir -p $(REV2_TREE)
	cp -r rtl tb model $(REV2_TREE)/
	for patch in $(REV2_PATCHES); do \
		patch -s -p1 -d $(REV2_TREE) < $$patch || exit 1; \
		echo "$$patch $$(sha1sum < $$patch | cut -c 1-12)" >> $@.part; \
	done
	mv $@.part $@
