#include "engine.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <queue>
#include <thread>

namespace atpg {

const char *class_names[] = {"detected", "redundant", "redundant_constraint", "tied", "unused", "memory_blocked", "undetected", "undecided"};

static const uint64_t all = ~uint64_t(0);

// TABLES
int Engine::add_table(int inputs, uint64_t truth) {
  if (inputs < 6) truth &= (uint64_t(1) << (1 << inputs)) - 1;
  auto key = std::make_pair(inputs, truth);
  auto found = table_cache_.find(key);
  if (found != table_cache_.end()) return found->second;
  Table table;
  table.inputs = inputs;
  table.truth = truth;
  // prime implicants by enumeration of all cubes
  for (int polarity = 1; polarity >= 0; polarity--) {
    std::vector<std::pair<uint8_t, uint8_t>> implicants;
    for (int care = 0; care < (1 << inputs); care++)
      for (int literal = 0; literal < (1 << inputs); literal++) {
        if (literal & ~care) continue;
        bool implies = true;
        for (int minterm = 0; minterm < (1 << inputs) && implies; minterm++)
          if ((minterm & care) == literal && (((truth >> minterm) & 1) != uint64_t(polarity))) implies = false;
        if (implies) implicants.emplace_back(care, literal);
      }
    std::vector<std::pair<uint8_t, uint8_t>> primes;
    for (auto &cube : implicants) {
      bool prime = true;
      for (auto &other : implicants)
        if (other != cube && (other.first & cube.first) == other.first && (cube.second & other.first) == other.second) prime = false;
      if (prime) primes.push_back(cube);
    }
    (polarity ? table.ones : table.zeros) = primes;
  }
  int id = int(tables.size());
  tables.push_back(table);
  table_cache_[key] = id;
  return id;
}

Value Engine::evaluate(const Gate &gate, const Value *inputs) const {
  const Table &table = tables[gate.table];
  Value result;
  for (auto &prime : table.ones) {
    uint64_t term = all;
    for (int i = 0; i < table.inputs; i++)
      if (prime.first >> i & 1) term &= (prime.second >> i & 1) ? inputs[i].one : inputs[i].zero;
    result.one |= term;
  }
  for (auto &prime : table.zeros) {
    uint64_t term = all;
    for (int i = 0; i < table.inputs; i++)
      if (prime.first >> i & 1) term &= (prime.second >> i & 1) ? inputs[i].one : inputs[i].zero;
    result.zero |= term;
  }
  return result;
}

// FRAME
int Engine::add_node(Source kind, int index) {
  source.push_back(kind);
  source_index.push_back(index);
  driver.push_back(-1);
  observed.push_back(0);
  return node_count++;
}

int Engine::add_gate(int output, int table, std::vector<int> inputs, std::vector<int> gate_sites) {
  if (driver[output] >= 0) fail("node driven twice: " + std::to_string(output));
  Gate gate;
  gate.output = output;
  gate.table = table;
  gate.inputs = std::move(inputs);
  gate.sites = std::move(gate_sites);
  driver[output] = int(gates.size());
  source[output] = Source::none;
  gates.push_back(std::move(gate));
  return driver[output];
}

void Engine::build_frame() {
  const auto &nets = design.nets;
  const auto &cells = design.cells;
  const auto &library = design.library;
  for (size_t n = 0; n < nets.size(); n++) add_node(Source::unknown);
  constant_zero = add_node(Source::zero);
  constant_one = add_node(Source::one);
  floating = add_node(Source::unknown);

  // sites
  int count = 0;
  cell_first_site.resize(cells.size());
  for (size_t c = 0; c < cells.size(); c++) {
    cell_first_site[c] = count;
    count += int(library.cells[cells[c].lib].pins.size());
  }
  sites.resize(count + design.ports.size());
  for (size_t c = 0; c < cells.size(); c++)
    for (size_t p = 0; p < library.cells[cells[c].lib].pins.size(); p++) {
      sites[cell_first_site[c] + p].cell = int(c);
      sites[cell_first_site[c] + p].pin = int(p);
    }
  for (size_t p = 0; p < design.ports.size(); p++) sites[count + p].port = int(p);
  auto port_site = [&](int port) { return count + port; };

  // ports
  for (size_t p = 0; p < design.ports.size(); p++) {
    const Port &port = design.ports[p];
    if (port.output) continue;
    if (port.name == clock_port) {
      source[port.net] = Source::zero;
    } else {
      source[port.net] = Source::input;
      source_index[port.net] = int(input_ports.size());
      int fixed = -1;
      for (auto &constraint : constraints)
        if (constraint.first == port.name) fixed = constraint.second;
      if (port.name == scan_enable_port) {
        scan_enable_input = int(input_ports.size());
        fixed = 0;
      }
      fixed_input.push_back(fixed);
      input_ports.push_back(int(p));
    }
    sites[port_site(int(p))].stem = port.net;
  }
  for (auto &constraint : constraints)
    if (!design.port_index.count(constraint.first)) fail("constrained port " + constraint.first + " does not exist");
  if (scan_enable_input < 0) fail("no scan enable port " + scan_enable_port);

  int buffer = add_table(1, 2);
  enable_node.assign(cells.size(), -1);
  cell_state.assign(cells.size(), -1);
  auto net_or_floating = [&](int net) { return net < 0 ? floating : net; };
  for (size_t c = 0; c < cells.size(); c++) {
    const Cell &cell = cells[c];
    const LibCell &lib = library.cells[cell.lib];
    int first = cell_first_site[c];
    for (size_t p = 0; p < lib.pins.size(); p++)
      if (lib.output[p] && cell.nets[p] >= 0) sites[first + p].stem = cell.nets[p];
    switch (lib.kind) {
      case Kind::logic:
        for (size_t p = 0; p < lib.pins.size(); p++) {
          if (!lib.output[p] || cell.nets[p] < 0) continue;
          const Function &function = lib.functions[p];
          std::vector<int> inputs, gate_sites;
          for (int pin : function.inputs) {
            inputs.push_back(net_or_floating(cell.nets[pin]));
            gate_sites.push_back(first + pin);
          }
          add_gate(cell.nets[p], add_table(int(inputs.size()), function.table), inputs, gate_sites);
        }
        break;
      case Kind::flop: {
        int state = int(state_cell.size());
        state_cell.push_back(int(c));
        cell_state[c] = state;
        int node = add_node(Source::state, state);
        state_node.push_back(node);
        if (lib.q >= 0 && cell.nets[lib.q] >= 0) add_gate(cell.nets[lib.q], buffer, {node}, {-1});
        if (lib.q_inverted >= 0 && cell.nets[lib.q_inverted] >= 0) add_gate(cell.nets[lib.q_inverted], add_table(1, 1), {node}, {-1});
        int next = add_node(Source::none);
        next_node.push_back(next);
        // next = clear ? 0 : (enable ? next_state : state); order: clear, enable, data pins, state
        std::vector<int> inputs, gate_sites;
        int clear_slot = -1;
        if (lib.clear >= 0) {
          clear_slot = int(inputs.size());
          inputs.push_back(net_or_floating(cell.nets[lib.clear]));
          gate_sites.push_back(first + lib.clear);
        }
        int enable_slot = int(inputs.size());
        inputs.push_back(constant_one);
        gate_sites.push_back(-1);
        int data_first = int(inputs.size());
        for (int pin : lib.next_state.inputs) {
          inputs.push_back(net_or_floating(cell.nets[pin]));
          gate_sites.push_back(first + pin);
        }
        int state_slot = int(inputs.size());
        inputs.push_back(node);
        gate_sites.push_back(-1);
        uint64_t truth = 0;
        for (int assignment = 0; assignment < (1 << inputs.size()); assignment++) {
          bool value;
          if (clear_slot >= 0 && ((assignment >> clear_slot & 1) == (lib.clear_low ? 0 : 1))) value = false;
          else if (assignment >> enable_slot & 1) value = lib.next_state.table >> ((assignment >> data_first) & ((1 << lib.next_state.inputs.size()) - 1)) & 1;
          else value = assignment >> state_slot & 1;
          if (value) truth |= uint64_t(1) << assignment;
        }
        add_gate(next, add_table(int(inputs.size()), truth), inputs, gate_sites);
        break;
      }
      case Kind::latch: {
        if (cell.nets[lib.q] < 0) break;
        std::vector<int> order, inputs, gate_sites;
        if (lib.clear >= 0) order.push_back(lib.clear);
        for (int pin : lib.next_state.inputs) order.push_back(pin);
        for (int pin : order) {
          inputs.push_back(net_or_floating(cell.nets[pin]));
          gate_sites.push_back(first + pin);
        }
        uint64_t truth = 0;
        for (int assignment = 0; assignment < (1 << order.size()); assignment++) {
          int offset = lib.clear >= 0 ? 1 : 0;
          bool value;
          if (lib.clear >= 0 && ((assignment & 1) == (lib.clear_low ? 0 : 1))) value = false;
          else value = lib.next_state.table >> (assignment >> offset) & 1;
          if (value) truth |= uint64_t(1) << assignment;
        }
        add_gate(cell.nets[lib.q], add_table(int(inputs.size()), truth), inputs, gate_sites);
        break;
      }
      case Kind::clock_gate: {
        int node = add_node(Source::none);
        enable_node[c] = node;
        std::vector<int> inputs{net_or_floating(cell.nets[lib.gate_enable])}, gate_sites{first + lib.gate_enable};
        if (lib.gate_test >= 0) {
          inputs.push_back(net_or_floating(cell.nets[lib.gate_test]));
          gate_sites.push_back(first + lib.gate_test);
        }
        inputs.push_back(constant_one);
        gate_sites.push_back(-1);
        uint64_t truth = inputs.size() == 3 ? 0xE0 : 0x8;  // (gate | test) & upstream, or gate & upstream
        add_gate(node, add_table(int(inputs.size()), truth), inputs, gate_sites);
        if (cell.nets[lib.gate_out] >= 0)
          gated_clock_gates_.push_back(int(gates.size())),
          add_gate(cell.nets[lib.gate_out], add_table(2, 0x8), {net_or_floating(cell.nets[lib.gate_clock]), node}, {first + lib.gate_clock, -1});
        break;
      }
      case Kind::memory:
        for (size_t p = 0; p < lib.pins.size(); p++) {
          if (cell.nets[p] < 0) continue;
          if (lib.output[p]) {
            source[cell.nets[p]] = Source::memory;
          } else {
            int node = add_node(Source::none);
            add_gate(node, buffer, {cell.nets[p]}, {first + int(p)});
            observed[node] = 2;
            memory_input_node.push_back(node);
          }
        }
        break;
      case Kind::physical:
        break;
    }
  }
  for (size_t p = 0; p < design.ports.size(); p++) {
    const Port &port = design.ports[p];
    if (!port.output) continue;
    int node = add_node(Source::none);
    add_gate(node, buffer, {port.net}, {port_site(int(p))});
    observed[node] = 1;
    output_node.push_back(node);
    output_ports.push_back(int(p));
  }
  // sources of nets no gate drives
  for (size_t n = 0; n < nets.size(); n++)
    if (driver[n] < 0 && source[n] == Source::unknown && nets[n].driver_cell >= 0) {
      const LibCell &lib = library.cells[cells[nets[n].driver_cell].lib];
      if (lib.kind != Kind::memory) fail("net " + nets[n].name + " has a driver the frame does not model");
    }
}

void Engine::levelize() {
  readers.assign(node_count, {});
  for (size_t g = 0; g < gates.size(); g++)
    for (int input : gates[g].inputs) readers[input].push_back(int(g));
  for (auto &list : readers) {
    std::sort(list.begin(), list.end());
    list.erase(std::unique(list.begin(), list.end()), list.end());
  }
  std::vector<int> pending(gates.size());
  level.assign(gates.size(), 0);
  std::vector<int> node_level(node_count, 0);
  std::vector<int> ready;
  for (size_t g = 0; g < gates.size(); g++) {
    std::vector<int> unique(gates[g].inputs);
    std::sort(unique.begin(), unique.end());
    unique.erase(std::unique(unique.begin(), unique.end()), unique.end());
    int count = 0;
    for (int input : unique)
      if (driver[input] >= 0) count++;
    pending[g] = count;
    if (!count) ready.push_back(int(g));
  }
  order.clear();
  while (!ready.empty()) {
    int g = ready.back();
    ready.pop_back();
    order.push_back(g);
    int lvl = 0;
    for (int input : gates[g].inputs) lvl = std::max(lvl, node_level[input]);
    level[g] = lvl + 1;
    node_level[gates[g].output] = lvl + 1;
    max_level = std::max(max_level, lvl + 1);
    for (int reader : readers[gates[g].output])
      if (--pending[reader] == 0) ready.push_back(reader);
  }
  if (order.size() != gates.size()) {
    // walk back through unfinished gates until one repeats
    int g = 0;
    while (pending[g] == 0) g++;
    std::vector<int> visit(gates.size(), -1), path;
    while (visit[g] < 0) {
      visit[g] = int(path.size());
      path.push_back(g);
      for (int input : gates[g].inputs)
        if (driver[input] >= 0 && pending[driver[input]] > 0) {
          g = driver[input];
          break;
        }
    }
    std::string loop;
    for (size_t i = visit[g]; i < path.size(); i++) {
      int node = gates[path[i]].output;
      loop += " " + (node < int(design.nets.size()) ? design.nets[node].name : "#" + std::to_string(node));
    }
    fail("combinational loop in the capture frame through" + loop);
  }
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return level[a] < level[b]; });
}

void Engine::simulate(std::vector<Value> &values) const {
  Value inputs[8];
  for (int g : order) {
    const Gate &gate = gates[g];
    for (size_t i = 0; i < gate.inputs.size(); i++) inputs[i] = values[gate.inputs[i]];
    values[gate.output] = evaluate(gate, inputs);
  }
}

// constant analysis: constrained inputs and ties only, the scan enable at the given value (-1 for X)
static void set_constant_sources(const Engine &engine, std::vector<Value> &values, int scan_enable) {
  values.assign(engine.node_count, Value());
  for (int n = 0; n < engine.node_count; n++) {
    switch (engine.source[n]) {
      case Source::zero: values[n].zero = all; break;
      case Source::one: values[n].one = all; break;
      case Source::input: {
        int index = engine.source_index[n];
        int fixed = index == engine.scan_enable_input ? scan_enable : engine.fixed_input[index];
        if (fixed == 0) values[n].zero = all;
        if (fixed == 1) values[n].one = all;
        break;
      }
      default: break;
    }
  }
}

void Engine::constants() {
  set_constant_sources(*this, test_constant, -1);
  simulate(test_constant);
  set_constant_sources(*this, shift_constant, 1);
  simulate(shift_constant);
}

bool Engine::passes(int cell, int pin, const std::vector<Value> &constant, int &parity) const {
  const Cell &instance = design.cells[cell];
  const LibCell &lib = design.library.cells[instance.lib];
  if (lib.kind != Kind::logic) return false;
  for (size_t out = 0; out < lib.pins.size(); out++) {
    if (!lib.output[out] || instance.nets[out] < 0) continue;
    const Function &function = lib.functions[out];
    int slot = int(std::find(function.inputs.begin(), function.inputs.end(), pin) - function.inputs.begin());
    if (slot == int(function.inputs.size())) continue;
    bool same = true, inverse = true;
    for (int assignment = 0; assignment < (1 << function.inputs.size()); assignment++) {
      bool consistent = true;
      for (size_t i = 0; i < function.inputs.size(); i++) {
        if (int(i) == slot) continue;
        int net = instance.nets[function.inputs[i]];
        if (net < 0) continue;
        bool bit = assignment >> i & 1;
        if ((constant[net].one && !bit) || (constant[net].zero && bit)) consistent = false;
      }
      if (!consistent) continue;
      bool value = function.table >> assignment & 1, input = assignment >> slot & 1;
      if (value != input) same = false;
      if (value == input) inverse = false;
    }
    if (same || inverse) {
      parity = inverse ? 1 : 0;
      return true;
    }
  }
  return false;
}

static int output_pin(const LibCell &lib) {
  for (size_t p = 0; p < lib.pins.size(); p++)
    if (lib.output[p]) return int(p);
  return -1;
}

// CLOCKS
void Engine::trace_clocks() {
  const auto &nets = design.nets;
  const auto &cells = design.cells;
  const auto &library = design.library;
  clock_site.assign(sites.size(), 0);
  struct Trace {
    int status = 0;  // 0 unknown, 1 reaches clk, 2 does not
    int parity = 0, gate = -1;
    std::string reason;
  };
  std::vector<Trace> memo(nets.size());
  std::vector<int> upstream(cells.size(), -1);
  std::function<Trace(int, int)> trace = [&](int net, int depth) -> Trace {
    if (memo[net].status) return memo[net];
    Trace result;
    if (depth > 200) {
      result.status = 2;
      result.reason = "clock path too deep";
      return result;
    }
    const Net &record = nets[net];
    if (record.driver_port >= 0) {
      if (design.ports[record.driver_port].name == clock_port) result.status = 1;
      else {
        result.status = 2;
        result.reason = "reaches port " + design.ports[record.driver_port].name;
      }
    } else if (record.driver_cell >= 0) {
      int c = record.driver_cell;
      const LibCell &lib = library.cells[cells[c].lib];
      int first = cell_first_site[c];
      if (lib.kind == Kind::clock_gate) {
        Trace up = trace(cells[c].nets[lib.gate_clock], depth + 1);
        result = up;
        if (up.status == 1) {
          upstream[c] = up.gate;
          result.gate = c;
          clock_site[first + lib.gate_clock] = 1;
          clock_site[first + lib.gate_out] = 1;
        }
      } else if (lib.kind == Kind::logic) {
        int found = -1, parity = 0;
        for (size_t p = 0; p < lib.pins.size() && found < 0; p++) {
          if (lib.output[p] || cells[c].nets[p] < 0) continue;
          int candidate;
          if (passes(c, int(p), test_constant, candidate)) {
            found = int(p);
            parity = candidate;
          }
        }
        if (found < 0) {
          result.status = 2;
          result.reason = "cell " + cells[c].path + " does not pass the clock under the constraints";
        } else {
          result = trace(cells[c].nets[found], depth + 1);
          result.parity ^= parity;
          if (result.status == 1) {
            clock_site[first + found] = 1;
            clock_site[first + record.driver_pin] = 1;
          }
        }
      } else {
        result.status = 2;
        result.reason = "driven by " + lib.name + " " + cells[c].path;
      }
    } else {
      result.status = 2;
      result.reason = "undriven net " + record.name;
    }
    memo[net] = result;
    return result;
  };
  clock_gates_of.assign(state_cell.size(), -1);
  std::vector<std::string> problems;
  for (size_t s = 0; s < state_cell.size(); s++) {
    int c = state_cell[s];
    const LibCell &lib = library.cells[cells[c].lib];
    int net = cells[c].nets[lib.clock];
    Trace result;
    if (net < 0) {
      result.status = 2;
      result.reason = "unconnected clock";
    } else {
      result = trace(net, 0);
    }
    if (result.status == 1 && result.parity == 0) {
      clock_gates_of[s] = result.gate;
      clock_site[cell_first_site[c] + lib.clock] = 1;
      if (result.gate >= 0) gates[driver[next_node[s]]].inputs[lib.clear >= 0 ? 1 : 0] = enable_node[result.gate];
    } else {
      clock_gates_of[s] = result.status == 1 ? -3 : -2;  // -2 no clock, -3 falling edge
      problems.push_back(cells[c].path + ": " + (result.status == 1 ? "falling edge" : result.reason));
    }
  }
  for (size_t c = 0; c < cells.size(); c++) {
    const LibCell &lib = library.cells[cells[c].lib];
    if (lib.kind == Kind::latch && cells[c].nets[lib.clock] >= 0) {
      Trace result = trace(cells[c].nets[lib.clock], 0);
      if (result.status == 1) clock_site[cell_first_site[c] + lib.clock] = 1;
    }
    if (lib.kind == Kind::clock_gate && upstream[c] >= 0) {
      Gate &gate = gates[driver[enable_node[c]]];
      gate.inputs.back() = enable_node[upstream[c]];
    }
  }
  for (size_t p = 0; p < design.ports.size(); p++)
    if (design.ports[p].name == clock_port) clock_site[sites.size() - design.ports.size() + p] = 1;
  clock_problems_ = problems;
}

// CHAINS
void Engine::trace_chains() {
  const auto &nets = design.nets;
  const auto &cells = design.cells;
  const auto &library = design.library;
  data_site.assign(sites.size(), 0);
  data_position.assign(sites.size(), -1);
  chain_position.assign(state_cell.size(), -1);
  int port_base = int(sites.size() - design.ports.size());
  std::vector<int> scan_ins;
  for (size_t p = 0; p < design.ports.size(); p++)
    if (!design.ports[p].output && design.ports[p].name.compare(0, scan_in_port.size() + 1, scan_in_port + "[") == 0)
      scan_ins.push_back(int(p));
  if (scan_ins.empty()) fail("no scan input ports " + scan_in_port);
  std::sort(scan_ins.begin(), scan_ins.end(), [&](int a, int b) {
    auto index = [&](int port) { return std::stoi(design.ports[port].name.substr(scan_in_port.size() + 1)); };
    return index(a) < index(b);
  });
  std::vector<uint8_t> on_chain(cells.size(), 0);
  for (int port : scan_ins) {
    Chain chain;
    chain.in_port = port;
    chain.out_port = -1;
    int net = design.ports[port].net;
    int parity = 0;
    std::vector<int> path_sites(1, port_base + port);
    while (true) {
      // search forward through cells that pass the value in shift mode
      struct Step {
        int net, parity;
        bool selected;
        std::vector<int> sites;
      };
      std::vector<Step> stack{{net, parity, false, path_sites}};
      std::vector<uint8_t> seen(nets.size(), 0);
      struct Candidate {
        int cell = -1, port = -1, parity = 0;
        std::vector<int> sites;
      };
      std::vector<Candidate> candidates;
      while (!stack.empty()) {
        Step step = stack.back();
        stack.pop_back();
        if (seen[step.net]) continue;
        seen[step.net] = 1;
        for (int out : nets[step.net].output_ports) {
          if (design.ports[out].name.compare(0, scan_out_port.size() + 1, scan_out_port + "[") != 0) continue;
          Candidate candidate;
          candidate.port = out;
          candidate.parity = step.parity;
          candidate.sites = step.sites;
          candidate.sites.push_back(port_base + out);
          candidates.push_back(candidate);
        }
        for (auto &sink : nets[step.net].sinks) {
          int c = sink.first, pin = sink.second;
          const LibCell &lib = library.cells[cells[c].lib];
          int site = cell_first_site[c] + pin;
          if (lib.kind == Kind::flop) {
            bool entry = lib.scan_in >= 0 ? pin == lib.scan_in : (pin == lib.data && step.selected);
            if (entry) {
              Candidate candidate;
              candidate.cell = c;
              candidate.parity = step.parity;
              candidate.sites = step.sites;
              candidate.sites.push_back(site);
              candidates.push_back(candidate);
            }
          } else if (lib.kind == Kind::latch) {
            if (pin == lib.data && cells[c].nets[lib.q] >= 0) {
              Step next{cells[c].nets[lib.q], step.parity, step.selected, step.sites};
              for (size_t p = 0; p < lib.pins.size(); p++) next.sites.push_back(cell_first_site[c] + int(p));
              stack.push_back(next);
            }
          } else if (lib.kind == Kind::logic) {
            int inversion;
            if (!passes(c, pin, shift_constant, inversion)) continue;
            int out = output_pin(lib);
            if (cells[c].nets[out] < 0) continue;
            // a cell that passes only in shift mode selects the scan path
            int test_inversion;
            bool selected = step.selected || !passes(c, pin, test_constant, test_inversion);
            Step next{cells[c].nets[out], step.parity ^ inversion, selected, step.sites};
            next.sites.push_back(site);
            next.sites.push_back(cell_first_site[c] + out);
            stack.push_back(next);
          }
        }
      }
      std::string where = chain.cells.empty() ? design.ports[port].name : cells[chain.cells.back().cell].path;
      if (candidates.empty()) fail("scan chain from " + design.ports[port].name + " does not close after " + where);
      if (candidates.size() > 1) {
        std::string list;
        for (auto &candidate : candidates)
          list += " " + (candidate.cell >= 0 ? cells[candidate.cell].path : design.ports[candidate.port].name);
        fail("scan chain from " + design.ports[port].name + " forks after " + where + ":" + list);
      }
      Candidate &next = candidates[0];
      for (int site : next.sites) {
        data_site[site] = 1;
        data_position[site] = int(chains.size()) * 65536 + int(chain.cells.size());
      }
      if (next.port >= 0) {
        chain.out_port = next.port;
        chain.end_parity = next.parity;
        break;
      }
      if (on_chain[next.cell]) fail("scan chain from " + design.ports[port].name + " meets " + cells[next.cell].path + " twice");
      on_chain[next.cell] = 1;
      chain.cells.push_back({next.cell, next.parity, 0});
      const LibCell &lib = library.cells[cells[next.cell].lib];
      net = cells[next.cell].nets[lib.q];
      if (net < 0) fail("scan flop " + cells[next.cell].path + " has no Q net");
      parity = next.parity;
      path_sites.clear();
      if (chain.cells.size() > 1000000) fail("scan chain does not end");
    }
    for (auto &cell : chain.cells) cell.out_parity = cell.in_parity ^ chain.end_parity;
    for (size_t k = 0; k < chain.cells.size(); k++)
      chain_position[cell_state[chain.cells[k].cell]] = int(chains.size()) * 65536 + int(k);
    chains.push_back(chain);
  }
  // every scan flop on a chain, every chain flop clocked by clk
  int missing = 0;
  for (size_t s = 0; s < state_cell.size(); s++) {
    const LibCell &lib = library.cells[cells[state_cell[s]].lib];
    if (lib.scan_in >= 0 && chain_position[s] < 0) {
      if (missing++ < 10) fprintf(stderr, "scan flop %s is on no chain\n", cells[state_cell[s]].path.c_str());
    }
    if (chain_position[s] >= 0 && clock_gates_of[s] < -1)
      fail("chain flop " + cells[state_cell[s]].path + " is not clocked by the rising edge of " + clock_port);
  }
  if (missing) fail(std::to_string(missing) + " scan flops are on no chain");
}

// NON-SCAN FLOPS
void Engine::fixpoint() {
  state_constant.assign(state_cell.size(), -1);
  std::vector<Value> values;
  for (int round = 0; round < 1000; round++) {
    set_constant_sources(*this, values, 1);
    for (size_t s = 0; s < state_cell.size(); s++) {
      if (chain_position[s] >= 0) continue;
      if (state_constant[s] == 0) values[state_node[s]].zero = all;
      if (state_constant[s] == 1) values[state_node[s]].one = all;
    }
    simulate(values);
    bool changed = false;
    for (size_t s = 0; s < state_cell.size(); s++) {
      if (chain_position[s] >= 0 || state_constant[s] >= 0) continue;
      const LibCell &lib = design.library.cells[design.cells[state_cell[s]].lib];
      Value next = values[next_node[s]];
      // a flop without a clock edge only changes through its clear
      if (clock_gates_of[s] < -1) {
        if (lib.clear < 0) continue;
        int net = design.cells[state_cell[s]].nets[lib.clear];
        if (net < 0) continue;
        bool active = lib.clear_low ? values[net].zero != 0 : values[net].one != 0;
        if (!active) continue;
        next.zero = all;
        next.one = 0;
      }
      if (next.one == all || next.zero == all) {
        state_constant[s] = next.one == all ? 1 : 0;
        changed = true;
      }
    }
    if (!changed) break;
  }
}

}  // namespace atpg
