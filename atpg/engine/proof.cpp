#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>

#include "engine.h"

static std::string expression(const Program &program, const std::vector<std::string> &inputs, int &fresh,
                              std::string &declarations) {
  std::vector<std::string> stack;
  for (int16_t op : program) {
    std::string top, next;
    switch (op) {
      case OP_NOT: stack.back() = "(not " + stack.back() + ")"; break;
      case OP_AND:
      case OP_OR:
      case OP_XOR:
        top = stack.back();
        stack.pop_back();
        next = stack.back();
        stack.back() = std::string("(") + (op == OP_AND ? "and " : op == OP_OR ? "or " : "xor ") + next + " " + top + ")";
        break;
      case OP_ZERO: stack.push_back("false"); break;
      case OP_ONE: stack.push_back("true"); break;
      case OP_X: {
        std::string name = "x" + std::to_string(fresh++);
        declarations += "(declare-const " + name + " Bool)\n";
        stack.push_back(name);
        break;
      }
      default: stack.push_back(inputs[op]);
    }
  }
  return stack.back();
}

ProofResult prove_untestable(const Circuit &circuit, const Site &site, int value, const std::string &scratch,
                             long resource_limit, int timeout_seconds, size_t cone_limit,
                             std::vector<std::pair<int, int>> *model) {
  // Fault cone forward to the observed nets
  std::vector<char> in_fault_cone(circuit.net_count, 0);
  std::vector<int> work;
  std::vector<int> observed;
  auto reach = [&](int net) {
    if (in_fault_cone[net]) return;
    in_fault_cone[net] = 1;
    work.push_back(net);
  };
  if (site.stem >= 0) reach(site.stem);
  for (auto [g, position] : site.pins) reach(circuit.gates[g].out);
  size_t visited = 0;
  while (!work.empty()) {
    int net = work.back();
    work.pop_back();
    if (++visited > cone_limit) return PROOF_UNKNOWN;
    if (circuit.observed[net]) observed.push_back(net);
    for (auto [reader, position] : circuit.fanout[net]) reach(circuit.gates[reader].out);
  }
  if (observed.empty()) return PROOF_UNTESTABLE;
  // Everything the observed nets and the launch condition read
  std::vector<char> needed(circuit.net_count, 0);
  for (int net : observed) work.push_back(net);
  if (site.condition >= 0) work.push_back(site.condition);
  for (auto [g, position] : site.pins) work.push_back(circuit.gates[g].out);
  if (site.stem >= 0) work.push_back(site.stem);
  visited = 0;
  while (!work.empty()) {
    int net = work.back();
    work.pop_back();
    if (needed[net]) continue;
    needed[net] = 1;
    if (++visited > cone_limit) return PROOF_UNKNOWN;
    const Gate &gate = circuit.gates[circuit.driver[net]];
    for (int i = 0; i < gate.count; i++) work.push_back(circuit.inputs[gate.first + i]);
  }

  std::string declarations, definitions;
  int fresh = 0;
  auto good = [](int net) { return "g" + std::to_string(net); };
  auto bad = [&](int net) { return in_fault_cone[net] ? "f" + std::to_string(net) : "g" + std::to_string(net); };
  for (int g : circuit.order) {
    const Gate &gate = circuit.gates[g];
    int net = gate.out;
    if (!needed[net]) continue;
    std::vector<std::string> good_in, bad_in;
    for (int i = 0; i < gate.count; i++) {
      good_in.push_back(good(circuit.inputs[gate.first + i]));
      bad_in.push_back(bad(circuit.inputs[gate.first + i]));
    }
    switch (gate.kind) {
      case G_CONST0: definitions += "(define-fun " + good(net) + " () Bool false)\n"; break;
      case G_CONST1: definitions += "(define-fun " + good(net) + " () Bool true)\n"; break;
      case G_LOGIC:
        definitions += "(define-fun " + good(net) + " () Bool " +
                       expression(circuit.programs[gate.program], good_in, fresh, declarations) + ")\n";
        break;
      default: declarations += "(declare-const " + good(net) + " Bool)\n";
    }
    if (!in_fault_cone[net]) continue;
    std::string stuck = value ? "true" : "false";
    if (net == site.stem) {
      definitions += "(define-fun " + bad(net) + " () Bool " + stuck + ")\n";
      continue;
    }
    for (auto [pin_gate, position] : site.pins)
      if (pin_gate == g) bad_in[position] = stuck;
    if (gate.kind == G_LOGIC)
      definitions += "(define-fun " + bad(net) + " () Bool " +
                     expression(circuit.programs[gate.program], bad_in, fresh, declarations) + ")\n";
    else
      definitions += "(define-fun " + bad(net) + " () Bool " + good(net) + ")\n";
  }
  std::ostringstream text;
  text << declarations << definitions;
  if (site.condition >= 0) text << "(assert (= " << good(site.condition) << " " << (value ? "true" : "false") << "))\n";
  text << "(assert (or";
  for (int net : observed) text << " (xor " << good(net) << " " << bad(net) << ")";
  text << "))\n(check-sat)\n";
  std::vector<int> sources;
  if (model) {
    for (int g : circuit.order) {
      const Gate &gate = circuit.gates[g];
      if (!needed[gate.out]) continue;
      if (gate.kind == G_INPUT || (gate.kind == G_STATE && circuit.structure.storage[gate.source].kind == STORAGE_SCAN))
        sources.push_back(g);
    }
    if (!sources.empty()) {
      text << "(get-value (";
      for (int g : sources) text << " " << good(circuit.gates[g].out);
      text << "))\n";
    }
  }
  {
    std::ofstream file(scratch);
    file << text.str();
  }
  // The resource limit decides; the time limit only guards against a stuck call.
  std::string command = "z3 rlimit=" + std::to_string(resource_limit) + " -T:" + std::to_string(timeout_seconds) +
                        " " + scratch + " 2>&1";
  FILE *pipe = popen(command.c_str(), "r");
  if (!pipe) return PROOF_UNKNOWN;
  char buffer[256];
  std::string answer;
  while (fgets(buffer, sizeof buffer, pipe)) answer += buffer;
  int status = pclose(pipe);
  std::remove(scratch.c_str());
  if (status != 0 && answer.find("sat") == std::string::npos) return PROOF_UNKNOWN;
  if (answer.compare(0, 5, "unsat") == 0) return PROOF_UNTESTABLE;
  if (answer.compare(0, 3, "sat") == 0) {
    if (model) {
      // ((g12 true) (g40 false) ...)
      std::map<std::string, int> found;
      size_t position = 3;
      while ((position = answer.find("(g", position)) != std::string::npos) {
        size_t space = answer.find(' ', position);
        size_t close = answer.find(')', space);
        if (space == std::string::npos || close == std::string::npos) break;
        found[answer.substr(position + 1, space - position - 1)] =
            answer.compare(space + 1, 4, "true") == 0 ? 1 : 0;
        position = close;
      }
      for (int g : sources) {
        auto entry = found.find(good(circuit.gates[g].out));
        if (entry != found.end()) model->push_back({g, entry->second});
      }
    }
    return PROOF_TESTABLE;
  }
  return PROOF_UNKNOWN;
}
