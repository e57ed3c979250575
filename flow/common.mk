# Content stamps, so that a stage reruns when what it reads changes and not
# when a file is merely touched. $(call content,NAME,FILES) hashes FILES and
# rewrites build/stamps/NAME.sha only when the hash differs; a stage then lists
# that stamp among its prerequisites.
content = $(shell mkdir -p build/stamps; \
  stamp=build/stamps/$(1).sha; \
  hash=$$(cat $(2) 2>/dev/null | sha256sum | cut -c1-64); \
  [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ] || echo $$hash > $$stamp; \
  echo $$stamp)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
