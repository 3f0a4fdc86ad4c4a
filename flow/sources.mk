# Sources of the release

# The release's RTL, testbench, model and cases are the frozen ones of
# rtl/, tb/, model/ and tests/ with the patches of eco/series applied, in
# that order, in a copy under the build folder. One checksum stands for
# every source file and patch, so that the copy is made again only when one
# of them changes; the flow reads the copy through checksums of its own, so
# a copy made again with the same content redoes nothing.
BUILD ?= build
SRC := $(BUILD)/src
SOURCE_PATCHES := $(addprefix eco/,$(shell grep -v '^#' eco/series))
SOURCE_FILES := $(sort $(shell find rtl tb model tests/cases tests/faults -type f))

$(BUILD)/sources.md5: FORCE
	@mkdir -p $(BUILD)
	@md5sum eco/series $(SOURCE_FILES) $(SOURCE_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SRC)/patched: $(BUILD)/sources.md5
	rm -rf $(SRC)
	mkdir -p $(SRC)/tests
	cp -r rtl tb model $(SRC)/
	cp -r tests/cases tests/faults $(SRC)/tests/
	for patch in $(SOURCE_PATCHES); do \
		echo "sources: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(SRC) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: sources
sources: $(SRC)/patched

RTL_COMMON := $(addprefix $(SRC)/,$(sort $(wildcard rtl/common/*.sv)))
RTL_PLANE := $(addprefix $(SRC)/,$(sort $(wildcard rtl/plane/*.sv)))
RTL_TOP := $(addprefix $(SRC)/,$(sort $(wildcard rtl/top/*.sv)))
$(RTL_COMMON) $(RTL_PLANE) $(RTL_TOP): $(SRC)/patched ;
