# Content stamps, so that a stage reruns when what it reads changes and not
# when a file is merely touched. $(call content,NAME,FILES) hashes FILES and
# rewrites build/stamps/NAME.sha only when the hash differs; a stage then lists
# that stamp among its prerequisites. FILES must be committed files: make
# hashes them when it reads this file, so a file that the same run builds
# later would change the stamp in the next make and rebuild the stage. Built
# inputs, such as the slice views, are ordinary prerequisites instead.
content = $(shell mkdir -p build/stamps; \
  stamp=build/stamps/$(1).sha; \
  hash=$$(cat $(2) 2>/dev/null | sha256sum | cut -c1-64); \
  [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ] || echo $$hash > $$stamp; \
  echo $$stamp)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
