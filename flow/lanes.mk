# Build configuration of a lane count: make LANES=4 <target>
# Only the default builds in build/ under the plain run names. The others get
# build/lanes<N>/ and run names such as srp_tile-lanes<N>.

DEFAULT_LANES := 2
LANES ?= $(DEFAULT_LANES)
ifeq ($(shell echo '$(LANES)' | grep -xE '[1-9][0-9]*'),)
$(error LANES must be a lane count, such as 2 or 4, not '$(LANES)')
endif

ifeq ($(LANES),$(DEFAULT_LANES))
BUILD_ROOT := build
SIGNOFF_VARIANT :=
RTL_DEFINES :=
else
BUILD_ROOT := build/lanes$(LANES)
SIGNOFF_VARIANT := -lanes$(LANES)
RTL_DEFINES := SRP_LANES=$(LANES)
endif
SIGNOFF_DIR ?= build/signoff

export LANES BUILD_ROOT SIGNOFF_DIR SIGNOFF_VARIANT RTL_DEFINES
