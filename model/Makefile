# BCW model build

BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra

.PHONY: all test study clean

all: $(BUILD)/bcw_model $(BUILD)/test_model $(BUILD)/test_carried_centre $(BUILD)/libbcw_model.a

$(BUILD):
	mkdir -p $@

$(BUILD)/bcw_model.o: bcw_model.cpp bcw_model.hpp | $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libbcw_model.a: $(BUILD)/bcw_model.o
	ar rcs $@ $^

$(BUILD)/bcw_model: bcw_model_main.cpp $(BUILD)/libbcw_model.a
	$(CXX) $(CXXFLAGS) $< $(BUILD)/libbcw_model.a -o $@

$(BUILD)/test_model: test_model.cpp $(BUILD)/libbcw_model.a
	$(CXX) $(CXXFLAGS) $< $(BUILD)/libbcw_model.a -o $@

$(BUILD)/test_carried_centre: test_carried_centre.cpp $(BUILD)/libbcw_model.a
	$(CXX) $(CXXFLAGS) $< $(BUILD)/libbcw_model.a -o $@

# width study, run by hand
study: $(BUILD)/width_study

$(BUILD)/width_study: width_study.cpp $(BUILD)/libbcw_model.a
	$(CXX) $(CXXFLAGS) $< $(BUILD)/libbcw_model.a -o $@

test: $(BUILD)/test_model $(BUILD)/test_carried_centre
	$(BUILD)/test_model
	$(BUILD)/test_carried_centre

clean:
	rm -f $(BUILD)/bcw_model.o $(BUILD)/libbcw_model.a $(BUILD)/bcw_model $(BUILD)/test_model $(BUILD)/test_carried_centre $(BUILD)/width_study
