#include <algorithm>
#include <cstdio>
#include <fstream>
#include <functional>
#include <sstream>
#include <stdexcept>

#include "engine.h"

static std::vector<std::string> split(const std::string &line, char separator = ' ') {
  std::vector<std::string> words;
  std::string word;
  for (char c : line) {
    if (c == separator) {
      if (!word.empty()) words.push_back(word);
      word.clear();
    } else {
      word += c;
    }
  }
  if (!word.empty()) words.push_back(word);
  return words;
}

static Program parse_program(const std::string &text) {
  Program program;
  for (const std::string &token : split(text, ',')) {
    if (token == "!") program.push_back(OP_NOT);
    else if (token == "&") program.push_back(OP_AND);
    else if (token == "|") program.push_back(OP_OR);
    else if (token == "^") program.push_back(OP_XOR);
    else if (token == "0") program.push_back(OP_ZERO);
    else if (token == "1") program.push_back(OP_ONE);
    else if (token[0] == 'i') program.push_back((int16_t)std::stoi(token.substr(1)));
    else throw std::runtime_error("model: unknown program token " + token);
  }
  return program;
}

std::string Model::pin_name(int instance, int pin) const {
  const CellType &type = types[instances[instance].type];
  int inputs = (int)type.inputs.size();
  return instances[instance].name + "/" + (pin < inputs ? type.inputs[pin] : type.outputs[pin - inputs]);
}

int Model::find_net(const std::string &name) const {
  auto found = net_index.find(name);
  if (found != net_index.end()) return found->second;
  size_t slash = name.rfind('/');
  if (slash == std::string::npos) return -1;
  auto cell = instance_index.find(name.substr(0, slash));
  if (cell == instance_index.end()) return -1;
  const CellType &type = types[instances[cell->second].type];
  std::string pin = name.substr(slash + 1);
  for (size_t p = 0; p < type.inputs.size() + type.outputs.size(); p++) {
    const std::string &candidate = p < type.inputs.size() ? type.inputs[p] : type.outputs[p - type.inputs.size()];
    if (candidate == pin) return instances[cell->second].pins[p];
  }
  return -1;
}

bool Settings::functional(const std::string &port) const {
  if (tester_pins.empty()) return false;
  for (const std::string &pin : tester_pins) {
    if (!pin.empty() && pin.back() == '*') {
      if (port.compare(0, pin.size() - 1, pin, 0, pin.size() - 1) == 0) return false;
    } else if (port == pin) {
      return false;
    }
  }
  return true;
}

void Model::load(const std::string &path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("model: cannot open " + path);
  std::string line;
  ChainDefinition *chain = nullptr;
  std::vector<std::string> chain_names;
  while (std::getline(file, line)) {
    if (line.empty()) continue;
    std::vector<std::string> words = split(line);
    const std::string &key = words[0];
    if (key == "model") {
      top = words[1];
    } else if (key == "empty") {
      empty_cells[words[1]] = std::stol(words[2]);
    } else if (key == "type") {
      CellType type;
      type.name = words[1];
      type.kind = words[2];
      int inputs = std::stoi(words[3]);
      for (int i = 0; i < inputs; i++) type.inputs.push_back(words[4 + i]);
      int outputs = std::stoi(words[4 + inputs]);
      for (int i = 0; i < outputs; i++) type.outputs.push_back(words[5 + inputs + i]);
      type.functions.resize(outputs);
      type.storage_output.assign(outputs, 0);
      types.push_back(type);
    } else if (key == "out") {
      CellType &type = types.back();
      int index = (int)(std::find(type.outputs.begin(), type.outputs.end(), words[1]) - type.outputs.begin());
      if (words[2] == "IQ") type.storage_output[index] = 0;
      else if (words[2] == "IQN") type.storage_output[index] = 1;
      else type.functions[index] = parse_program(words[2]);
    } else if (key == "clocked_on" || key == "next_state" || key == "clear" || key == "preset" ||
               key == "enable" || key == "data_in") {
      types.back().storage[key] = parse_program(words[1]);
    } else if (key == "pin_scan_in" || key == "pin_scan_enable" || key == "pin_data") {
      CellType &type = types.back();
      int index = (int)(std::find(type.inputs.begin(), type.inputs.end(), words[1]) - type.inputs.begin());
      if (key == "pin_scan_in") type.scan_in_pin = index;
      else if (key == "pin_scan_enable") type.scan_enable_pin = index;
      else type.data_pin = index;
    } else if (key == "clock_pin") {
      CellType &type = types.back();
      type.clock_pin = (int)(std::find(type.inputs.begin(), type.inputs.end(), words[1]) - type.inputs.begin());
    } else if (key == "net") {
      net_names.push_back(words[2]);
    } else if (key == "input") {
      inputs.push_back({words[1], std::stoi(words[2])});
    } else if (key == "output") {
      outputs.push_back({words[1], std::stoi(words[2])});
    } else if (key == "inst") {
      Instance instance;
      instance.type = std::stoi(words[1]);
      instance.name = words[2];
      for (size_t i = 3; i < words.size(); i++) instance.pins.push_back(words[i] == "-" ? -1 : std::stoi(words[i]));
      instances.push_back(instance);
    } else if (key == "chain") {
      chains.push_back({std::stoi(words[1]), words[2], words[3], {}});
      chain = &chains.back();
    } else if (key == "lockup" || key == "flop") {
      chain->items.push_back({key == "lockup", -1});
      chain_names.push_back(words[1]);
    } else {
      throw std::runtime_error("model: cannot read line " + line);
    }
  }
  for (size_t i = 0; i < instances.size(); i++) instance_index[instances[i].name] = (int)i;
  for (size_t i = 0; i < net_names.size(); i++) net_index[net_names[i]] = (int)i;
  size_t name_position = 0;
  for (ChainDefinition &definition : chains) {
    for (ChainItem &item : definition.items) {
      const std::string &name = chain_names[name_position++];
      auto found = instance_index.find(name);
      if (found == instance_index.end())
        throw std::runtime_error("chain " + std::to_string(definition.index) + " names " + name +
                                 ", which the netlist lacks");
      item.instance = found->second;
    }
  }
  for (CellType &type : types) {
    if (type.kind == "comb" && type.inputs.size() == 1 && type.outputs.size() == 1) {
      const Program &program = type.functions[0];
      type.buffer = program == Program{0};
      type.inverter = program == Program{0, OP_NOT};
    }
  }

  // Drivers and readers
  driver.assign(net_names.size(), {-2, -1});
  readers.assign(net_names.size(), {});
  output_port_of.assign(net_names.size(), 0);
  for (size_t i = 0; i < inputs.size(); i++) driver[inputs[i].second] = {-1, (int)i};
  for (auto &output : outputs) output_port_of[output.second]++;
  for (size_t i = 0; i < instances.size(); i++) {
    const Instance &instance = instances[i];
    int input_count = (int)types[instance.type].inputs.size();
    for (size_t pin = 0; pin < instance.pins.size(); pin++) {
      int net = instance.pins[pin];
      if (net < 0) continue;
      if ((int)pin < input_count) {
        readers[net].push_back({(int)i, (int)pin});
      } else {
        if (driver[net].first != -2)
          throw std::runtime_error("net " + net_names[net] + " has two drivers");
        driver[net] = {(int)i, (int)pin};
      }
    }
  }
}
