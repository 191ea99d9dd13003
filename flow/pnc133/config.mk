GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../config.mk

# GRADE
# The constraints take the core period from the environment at every stage that reads them.
export CORE_PERIOD = 7.5
