# Reference model, unit tests and BER runs

MODEL_BUILD := build/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -pthread -Imodel/include -Imodel/src
MODEL_SOURCES := model/src/transmitter.cpp model/src/channel.cpp model/src/receiver.cpp model/src/api.cpp
MODEL_HEADERS := $(wildcard model/include/*.h model/src/*.h model/rx/*.h)
MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/%.o,$(MODEL_SOURCES))

.PHONY: model model-test model-test-phase-short ber params-check first-frame

model: $(MODEL_BUILD)/libtrm.a $(MODEL_BUILD)/model_test $(MODEL_BUILD)/rx_test $(MODEL_BUILD)/phase_study $(MODEL_BUILD)/ber \
	$(MODEL_BUILD)/first_frame

$(MODEL_BUILD)/%.o: model/src/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -fPIC -c $< -o $@

$(MODEL_BUILD)/libtrm.a: $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/model_test: model/test/model_test.cpp $(MODEL_BUILD)/libtrm.a $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_BUILD)/libtrm.a -o $@

$(MODEL_BUILD)/rx_test: model/test/rx_test.cpp $(MODEL_BUILD)/libtrm.a $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_BUILD)/libtrm.a -o $@

$(MODEL_BUILD)/phase_study: model/study/phase_study.cpp
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< -o $@

$(MODEL_BUILD)/first_frame: model/study/first_frame.cpp $(MODEL_BUILD)/libtrm.a $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_BUILD)/libtrm.a -o $@

$(MODEL_BUILD)/ber: model/ber/ber.cpp $(MODEL_BUILD)/libtrm.a $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_BUILD)/libtrm.a -o $@

params-check:
	python3 scripts/gen_params.py --check

model-test: params-check $(MODEL_BUILD)/model_test $(MODEL_BUILD)/rx_test
	timeout 60 $(MODEL_BUILD)/model_test
	timeout 180 $(MODEL_BUILD)/rx_test "clean" "four 300 Hz oscillators" "short-hop, 30 kHz carrier offset" \
		"long-hop, 30 kHz carrier offset"

# The short-hop phase-noise case on its own, so a miss there leaves the others visible
model-test-phase-short: $(MODEL_BUILD)/rx_test
	timeout 120 $(MODEL_BUILD)/rx_test "short-hop, four 300 Hz oscillators"

ber: $(MODEL_BUILD)/ber
	$(MODEL_BUILD)/ber

# First admitted frame after acquisition at the top orders, 6 dB above the 1e-6 points
FIRST_FRAME_RUNS ?= 64
first-frame: $(MODEL_BUILD)/first_frame
	$(MODEL_BUILD)/first_frame short 8 40 reset $(FIRST_FRAME_RUNS)
	$(MODEL_BUILD)/first_frame long 10 46 reset $(FIRST_FRAME_RUNS)
