# Layout settings of the derivative ifq_deep, on top of those of ifq

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Macros
# The queue banks have 128 rows and the block records take the base's bank
# macro, 64 rows of 64 bits.
export BANK_MASTER   = fakeregfile_128x64
export RECORD_MASTER = fakeregfile_64x64
