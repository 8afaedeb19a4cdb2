# Cycle model of top_bank_sched

BUILD ?= ../../build/cycle
CSV ?= ../../runs/cycle_model.csv

CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -pthread

SOURCES := main.cpp model.cpp bank_sched.cpp rx_port.cpp
HEADERS := $(wildcard *.h)
PROGRAM := $(BUILD)/bank_sched

.PHONY: all run clean

all: $(PROGRAM)

$(PROGRAM): $(SOURCES) $(HEADERS)
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $(SOURCES)

run: $(PROGRAM)
	$(PROGRAM) --table $(CSV)

clean:
	rm -f $(PROGRAM)
