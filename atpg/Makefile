# ---------------------------------------------------------------------------
# Makefile
# Pattern generator binary and its unit tests
# ---------------------------------------------------------------------------
BUILD    ?= $(abspath ../build)
BIN      := $(BUILD)/atpg/bin
CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -pthread -Wall -Wextra

REVISION := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
SOURCES  := $(filter-out src/chainsim%.cpp,$(wildcard src/*.cpp))
HEADERS  := $(wildcard src/*.h)

.PHONY: all test
all: $(BIN)/atpg

$(BIN)/atpg: $(SOURCES) $(HEADERS)
	mkdir -p $(BIN)
	$(CXX) $(CXXFLAGS) -DATPG_REVISION='"$(REVISION)"' -o $@ $(SOURCES)

test: $(BIN)/atpg
	./tests/run_tests.sh $(BIN)/atpg $(BUILD)/atpg/tests
