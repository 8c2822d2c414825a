# Abort ECO revision
#
# abort.patch is made from the repository root against main's current files, from an edited copy of
# rtl/, tb/, designs/ and signoff/cre_top_abort.toml, one file at a time in the order of
# `find rtl tb designs signoff/cre_top_abort.toml -type f | sort` in the copy: for a file that main has,
# `diff -uN --label a/PATH --label b/PATH PATH EDITED/PATH`, and for a new one
# `diff -uN --label /dev/null --label b/PATH /dev/null EDITED/PATH`. It carries no other file.

ECO_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT  := $(abspath $(ECO_DIR)/..)
BUILD_DIR ?= $(ECO_ROOT)/build
ECO_SRC   := $(BUILD_DIR)/eco/src
ECO_JOBS  ?= 4

# The copy holds what the design check of sign-off reads besides the sources
ECO_COPIED := rtl tb designs signoff tests doc model flow

.PHONY: eco-src eco-bench

# Copy the sources and apply the patch
# A hunk that does not apply exactly, even one that would apply with fuzz, stops the make.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(addprefix $(ECO_ROOT)/,$(ECO_COPIED)) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_DIR)/abort.patch

# Run the base runs and the abort runs on the ECO revision's RTL
eco-bench: eco-src
	cd $(ECO_SRC) && signoff run signoff/cre_top.toml --only design,bench -j $(ECO_JOBS) \
	    --out $(BUILD_DIR)/eco/signoff-bench/cre_top
	cd $(ECO_SRC) && signoff run signoff/cre_top_abort.toml --only design,bench -j $(ECO_JOBS) \
	    --out $(BUILD_DIR)/eco/signoff-bench/cre_top_abort
