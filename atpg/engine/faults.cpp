#include <algorithm>
#include <numeric>

#include "engine.h"

namespace {

enum Reach : uint8_t { OBSERVED = 1, SCAN_PATH = 2, MACRO = 4, TCK = 8, PLAIN = 16, MACRO_BIST = 32, PORT_OUT = 64 };

int find(std::vector<int> &parent, int x) {
  while (parent[x] != x) {
    parent[x] = parent[parent[x]];
    x = parent[x];
  }
  return x;
}

void join(std::vector<int> &parent, int a, int b) {
  a = find(parent, a);
  b = find(parent, b);
  if (a != b) parent[std::max(a, b)] = std::min(a, b);
}

}  // namespace

FaultSet build_faults(const Model &model, const Structure &structure, const Settings &settings, bool transition) {
  const int nets = (int)model.net_names.size();
  const int tck_domain =
      (int)(std::find(settings.clocks.begin(), settings.clocks.end(), "tck") - settings.clocks.begin());

  // SINKS
  // Each net collects what its loads reach: observed pins, scan path pins,
  // macro inputs, the TAP's storage or plain storage. Clock domains too.
  std::vector<uint8_t> reach(nets, 0), domains(nets, 0);
  std::vector<int> output_port(nets, -1);  // a functional output that the net reaches
  std::vector<std::vector<int>> order_readers;
  for (auto &output : model.outputs) {
    bool scan_out = false;
    for (const Chain &chain : structure.chains)
      if (chain.scan_out == output.first) scan_out = true;
    bool tck_port = std::find(settings.tck_outputs.begin(), settings.tck_outputs.end(), output.first) !=
                    settings.tck_outputs.end();
    bool functional = settings.functional(output.first);
    reach[output.second] |= scan_out ? SCAN_PATH : tck_port ? TCK : functional ? PORT_OUT : OBSERVED;
    if (functional && !scan_out && !tck_port && output_port[output.second] < 0)
      output_port[output.second] = (int)(&output - &model.outputs[0]);
  }
  // Pin sinks of storage, clock gates and macros
  auto pin_reach = [&](int instance, int pin, uint8_t &bits, uint8_t &domain_bits) {
    const Instance &cell = model.instances[instance];
    const CellType &type = model.types[cell.type];
    if (type.kind == "macro") {
      bits |= type.inputs[pin].find("BIST") != std::string::npos ? MACRO_BIST : MACRO;
      return;
    }
    if (type.kind == "clock_gate") {
      bits |= pin == type.scan_enable_pin || type.inputs[pin] == "SCE" ? SCAN_PATH : OBSERVED;
      return;
    }
    int s = structure.storage_of[instance];
    if (s < 0) return;
    const Storage &storage = structure.storage[s];
    if (storage.domain >= 0) domain_bits |= 1 << storage.domain;
    if (storage.domain == tck_domain) bits |= TCK;
    else if (storage.kind == STORAGE_LOCKUP) bits |= SCAN_PATH;
    else if (storage.kind == STORAGE_PLAIN) bits |= PLAIN;
    else if (pin == type.scan_in_pin || pin == type.scan_enable_pin) bits |= SCAN_PATH;
    else bits |= OBSERVED;
  };
  // Backward over combinational cells, in reverse topological order by a worklist to a fixed point
  std::vector<int> work;
  for (int n = 0; n < nets; n++) {
    for (auto [instance, pin] : model.readers[n]) {
      const CellType &type = model.types[model.instances[instance].type];
      if (type.kind == "comb" && !structure.clock_cell[instance]) continue;
      if (structure.clock_cell[instance]) continue;
      pin_reach(instance, pin, reach[n], domains[n]);
    }
    work.push_back(n);
  }
  while (!work.empty()) {
    int n = work.back();
    work.pop_back();
    auto [driver, driver_pin] = model.driver[n];
    if (driver < 0) continue;
    const CellType &type = model.types[model.instances[driver].type];
    if (type.kind != "comb" || structure.clock_cell[driver]) continue;
    for (int p = 0; p < (int)type.inputs.size(); p++) {
      int in = model.instances[driver].pins[p];
      if (in < 0) continue;
      uint8_t before = reach[in], before_domains = domains[in];
      reach[in] |= reach[n];
      domains[in] |= domains[n];
      bool port_new = output_port[in] < 0 && output_port[n] >= 0;
      if (port_new) output_port[in] = output_port[n];
      if (reach[in] != before || domains[in] != before_domains || port_new) work.push_back(in);
    }
  }
  // A functional output is the only way out of a cone that reaches no scan
  // cell, so such faults are the functional ports' class ahead of the TAP,
  // non-scanned storage and macro inputs it may also reach.
  auto class_of = [&](uint8_t bits) -> uint8_t {
    if (bits & OBSERVED) return C_LOGIC;
    if (bits & SCAN_PATH) return C_SCAN;
    if (bits & PORT_OUT) return C_PORTS;
    if (bits & TCK) return C_TCK;
    if (bits & PLAIN) return C_NONSCAN;
    if (bits & MACRO_BIST) return C_BIST;
    if (bits & MACRO) return C_MACRO;
    return C_LOGIC;
  };

  // NETS SET BY FUNCTIONAL INPUTS ALONE
  // A net driven by a functional input, or by logic whose inputs are such
  // nets or tie cells, takes no value that scan can set.
  std::vector<char> port_only(nets, 0), tied(nets, 0);
  std::vector<int> input_port(nets, -1);
  for (size_t i = 0; i < model.inputs.size(); i++)
    if (settings.functional(model.inputs[i].first) && !structure.clock_net[model.inputs[i].second]) {
      port_only[model.inputs[i].second] = 1;
      input_port[model.inputs[i].second] = (int)i;
    }
  {
    std::vector<int> order_work;
    for (int n = 0; n < nets; n++)
      if (port_only[n]) order_work.push_back(n);
    for (size_t i = 0; i < model.instances.size(); i++) {
      const CellType &type = model.types[model.instances[i].type];
      if (type.kind == "comb" && type.inputs.empty())
        for (int out : model.instances[i].pins)
          if (out >= 0) tied[out] = 1;
    }
    while (!order_work.empty()) {
      int n = order_work.back();
      order_work.pop_back();
      for (auto [instance, pin] : model.readers[n]) {
        const Instance &cell = model.instances[instance];
        const CellType &type = model.types[cell.type];
        if (type.kind != "comb" || structure.clock_cell[instance]) continue;
        bool all = true;
        for (size_t p = 0; p < type.inputs.size() && all; p++) {
          int in = cell.pins[p];
          if (in < 0 || !(port_only[in] || tied[in])) all = false;
        }
        if (!all) continue;
        for (size_t p = type.inputs.size(); p < cell.pins.size(); p++) {
          int out = cell.pins[p];
          if (out >= 0 && !port_only[out]) {
            port_only[out] = 1;
            input_port[out] = input_port[n];
            order_work.push_back(out);
          }
        }
      }
    }
  }

  // NETS THAT REACH AN OUTPUT
  // Back from the output ports and the macros' pins through every cell,
  // storage and clock gates included, so a flop or clock gate counts only
  // when its own output reaches one. A spare cell is taken as such only when
  // none of its outputs does, in any mode: a spare flop and the tie cell in
  // front of it are both still spares.
  std::vector<char> alive(nets, 0);
  {
    std::vector<int> alive_work;
    for (int n = 0; n < nets; n++) {
      bool sink = model.output_port_of[n] > 0;
      for (auto [instance, pin] : model.readers[n])
        if (model.types[model.instances[instance].type].kind == "macro") sink = true;
      if (sink) {
        alive[n] = 1;
        alive_work.push_back(n);
      }
    }
    while (!alive_work.empty()) {
      int n = alive_work.back();
      alive_work.pop_back();
      auto [driver, driver_pin] = model.driver[n];
      if (driver < 0) continue;
      const CellType &type = model.types[model.instances[driver].type];
      if (type.kind == "macro") continue;
      for (size_t p = 0; p < type.inputs.size(); p++) {
        int in = model.instances[driver].pins[p];
        if (in >= 0 && !alive[in]) {
          alive[in] = 1;
          alive_work.push_back(in);
        }
      }
    }
  }

  // FAULTS
  FaultSet set;
  std::vector<std::vector<int>> first_fault(model.instances.size());
  for (size_t i = 0; i < model.instances.size(); i++) {
    const Instance &cell = model.instances[i];
    const CellType &type = model.types[cell.type];
    if (type.kind == "macro") continue;
    const std::string &name = cell.name;
    size_t slash = name.rfind('/');
    bool spare = name.compare(slash == std::string::npos ? 0 : slash + 1, 6, "spare_") == 0;
    for (size_t p = type.inputs.size(); p < cell.pins.size() && spare; p++)
      if (cell.pins[p] >= 0 && alive[cell.pins[p]]) spare = false;
    int inputs = (int)type.inputs.size();
    int s = structure.storage_of[i];
    first_fault[i].assign(cell.pins.size(), -1);
    uint8_t out_reach = 0, out_domains = 0;
    for (size_t p = inputs; p < cell.pins.size(); p++)
      if (cell.pins[p] >= 0) out_reach |= reach[cell.pins[p]], out_domains |= domains[cell.pins[p]];
    for (int p = 0; p < (int)cell.pins.size(); p++) {
      int net = cell.pins[p];
      uint8_t fault_class;
      uint8_t domain_bits = out_domains;
      if (spare) {
        fault_class = C_SPARE;
      } else if (structure.clock_pin_loads.count({(int)i, p})) {
        fault_class = C_CLOCK;
        bool all_tck = true;
        for (int below : structure.clock_pin_loads.at({(int)i, p}))
          if (structure.storage[below].domain != tck_domain) all_tck = false;
        if (all_tck) fault_class = C_TCK;
      } else if (net >= 0 && structure.clock_net[net]) {
        fault_class = C_MACRO;  // clock tree reaching only macros
      } else if (s >= 0) {
        const Storage &storage = structure.storage[s];
        domain_bits = storage.domain >= 0 ? (1 << storage.domain) : 0;
        if (storage.domain == tck_domain) fault_class = C_TCK;
        else if (storage.kind == STORAGE_LOCKUP) fault_class = C_SCAN;
        else if (storage.kind == STORAGE_PLAIN) fault_class = C_NONSCAN;
        else if (p >= inputs) fault_class = class_of(net >= 0 ? reach[net] : 0);
        else if (p == type.scan_in_pin || p == type.scan_enable_pin) fault_class = C_SCAN;
        else fault_class = C_LOGIC;
      } else if (type.kind == "clock_gate") {
        fault_class = p == type.scan_enable_pin || type.inputs[p] == "SCE" ? C_SCAN : C_LOGIC;
      } else if (p >= inputs) {
        fault_class = class_of(net >= 0 ? reach[net] : 0);
        domain_bits = net >= 0 ? domains[net] : 0;
      } else {
        fault_class = class_of(out_reach);
      }
      if (fault_class == C_LOGIC && net >= 0 && port_only[net]) fault_class = C_PORTS;
      // With a wrapper, what lies between a functional pin and its cell is
      // tested by the chip's interconnect test, in EXTEST.
      std::string port;
      if (settings.wrapper && fault_class == C_PORTS) {
        fault_class = C_EXTEST;
        int in_port = net >= 0 ? input_port[net] : -1;
        int out_port = -1;
        if (p >= inputs) out_port = net >= 0 ? output_port[net] : -1;
        else
          for (size_t o = inputs; o < cell.pins.size() && out_port < 0; o++)
            if (cell.pins[o] >= 0) out_port = output_port[cell.pins[o]];
        port = in_port >= 0 ? model.inputs[in_port].first : out_port >= 0 ? model.outputs[out_port].first : "-";
      }
      first_fault[i][p] = (int)set.faults.size();
      for (int v = 0; v < 2; v++) {
        Fault fault;
        fault.instance = (int)i;
        fault.pin = (int16_t)p;
        fault.value = (uint8_t)v;
        fault.fault_class = fault_class;
        set.faults.push_back(fault);
        set.clock_domain_reach.push_back(domain_bits);
        set.port.push_back(port);
      }
    }
  }

  // EQUIVALENCE
  std::vector<int> parent(set.faults.size());
  std::iota(parent.begin(), parent.end(), 0);
  // A net with one load and no port: the driver's pin and the load's pin
  for (int n = 0; n < nets; n++) {
    auto [driver, driver_pin] = model.driver[n];
    if (driver < 0 || model.readers[n].size() != 1 || model.output_port_of[n]) continue;
    auto [reader, reader_pin] = model.readers[n][0];
    int a = first_fault[driver].empty() ? -1 : first_fault[driver][driver_pin];
    int b = first_fault[reader].empty() ? -1 : first_fault[reader][reader_pin];
    if (a < 0 || b < 0) continue;
    join(parent, a, b);
    join(parent, a + 1, b + 1);
  }
  // Through a one-output gate: an input value that fixes the output
  for (size_t i = 0; i < model.instances.size(); i++) {
    const CellType &type = model.types[model.instances[i].type];
    if (type.kind != "comb" || type.outputs.size() != 1 || first_fault[i].empty()) continue;
    int n = (int)type.inputs.size();
    if (n == 0 || n > 8) continue;
    int out = first_fault[i][n];
    for (int p = 0; p < n; p++) {
      for (int v = 0; v < 2; v++) {
        int seen = -1;
        bool fixed = true;
        for (int m = 0; m < (1 << n) && fixed; m++) {
          if (((m >> p) & 1) != v) continue;
          Word in[8];
          for (int k = 0; k < n; k++) in[k] = word_const((m >> k) & 1);
          Word result = run_program(type.functions[0], in);
          int bit = (result.one & 1) ? 1 : 0;
          if (seen < 0) seen = bit;
          else if (seen != bit) fixed = false;
        }
        if (!fixed) continue;
        if (transition) {
          // Only buffers and inverters pass a transition unchanged.
          if (!type.buffer && !type.inverter) continue;
        }
        join(parent, first_fault[i][p] + v, out + seen);
      }
    }
  }
  for (size_t f = 0; f < set.faults.size(); f++) {
    set.faults[f].representative = find(parent, (int)f);
    if (set.faults[f].representative == (int)f) set.representatives.push_back((int)f);
  }
  // Equivalent faults have the same tests, so a logic fault equivalent to a
  // functional port's fault is one too (an AND gate's output stuck at 0 is
  // its functional input stuck at 0).
  std::vector<int> group_ports(set.faults.size(), -1);
  for (size_t f = 0; f < set.faults.size(); f++)
    if (set.faults[f].fault_class == C_PORTS || set.faults[f].fault_class == C_EXTEST)
      group_ports[set.faults[f].representative] = (int)f;
  for (Fault &fault : set.faults) {
    int member = group_ports[fault.representative];
    if (fault.fault_class != C_LOGIC || member < 0) continue;
    fault.fault_class = set.faults[member].fault_class;
    set.port[&fault - &set.faults[0]] = set.port[member];
  }
  return set;
}
