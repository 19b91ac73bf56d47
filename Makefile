# build results go to build/, which may be a link to a cache folder
BUILD ?= build
THREADS ?= 8

.PHONY: all
all: place

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
