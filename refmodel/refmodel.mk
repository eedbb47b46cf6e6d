BUILD ?= build
REFMODEL_BUILD := $(BUILD)/refmodel
REFMODEL_CXX := g++ -std=c++17 -O2 -Wall -Wextra
REFMODEL_SOURCES := refmodel/frames.cpp refmodel/model.cpp
REFMODEL_HEADERS := refmodel/frames.h refmodel/model.h

.PHONY: refmodel-test refmodel-plant

$(REFMODEL_BUILD)/test_model: refmodel/tests/test_model.cpp $(REFMODEL_SOURCES) $(REFMODEL_HEADERS)
	mkdir -p $(REFMODEL_BUILD)
	$(REFMODEL_CXX) -Irefmodel -o $@.$$$$ refmodel/tests/test_model.cpp $(REFMODEL_SOURCES) && mv $@.$$$$ $@

refmodel-test: $(REFMODEL_BUILD)/test_model
	$(REFMODEL_BUILD)/test_model

# The planted wrong expectation must make the runner fail.
refmodel-plant: $(REFMODEL_BUILD)/test_model
	! $(REFMODEL_BUILD)/test_model --plant
