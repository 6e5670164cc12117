#include <algorithm>
#include <cstdio>
#include <cstring>
#include <thread>

#include "engine.h"

namespace atpg {

static const uint64_t all = ~uint64_t(0);

static uint64_t mix(uint64_t &state) {
  uint64_t z = (state += 0x9e3779b97f4a7c15ULL);
  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
  return z ^ (z >> 31);
}

static void parallel(int threads, int count, const std::function<void(int, int)> &work) {
  std::atomic<int> next{0};
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++)
    pool.emplace_back([&, t] {
      while (true) {
        int start = next.fetch_add(64);
        if (start >= count) break;
        for (int i = start; i < std::min(count, start + 64); i++) work(t, i);
      }
    });
  for (auto &thread : pool) thread.join();
}

std::string Engine::site_name(int site) const {
  const Site &record = sites[site];
  if (record.port >= 0) return "port/" + design.ports[record.port].name;
  return design.cells[record.cell].path + "/" + design.library.cells[design.cells[record.cell].lib].pins[record.pin];
}

std::string Engine::fault_unit(int fault) const {
  const Site &record = sites[representatives[fault] / 2];
  if (record.port >= 0) return "top/other";
  return design.cells[record.cell].unit;
}

// BUILD
void Engine::build() {
  build_frame();
  levelize();
  for (size_t g = 0; g < gates.size(); g++)
    for (size_t i = 0; i < gates[g].sites.size(); i++)
      if (gates[g].sites[i] >= 0) sites[gates[g].sites[i]].branches.emplace_back(int(g), int(i));
  constants();
  trace_clocks();
  // the clock trace points each flop's enable at its clock gate: order the frame again
  levelize();
  trace_chains();
  fixpoint();
  for (size_t s = 0; s < state_cell.size(); s++)
    if (chain_position[s] >= 0) observed[next_node[s]] = 1;
  // pattern slots: input ports, then chain flops in chain order
  for (auto &chain : chains)
    for (auto &cell : chain.cells) chain_slot_.push_back(cell_state[cell.cell]);
  slot_of_state_.assign(state_cell.size(), -1);
  for (size_t k = 0; k < chain_slot_.size(); k++) slot_of_state_[chain_slot_[k]] = int(input_ports.size() + k);
  slot_count = int(input_ports.size() + chain_slot_.size());
  collapse();
  structural_classes();
  classify_shift_path();
  int non_chain = 0, constant = 0;
  for (size_t s = 0; s < state_cell.size(); s++)
    if (chain_position[s] < 0) {
      non_chain++;
      if (state_constant[s] >= 0) constant++;
    }
  fprintf(stderr, "frame: %d nodes, %zu gates, %d levels, %zu inputs, %zu chain flops, %d other flops (%d constant in shift)\n",
          node_count, gates.size(), max_level, input_ports.size(), chain_slot_.size(), non_chain, constant);
  if (!clock_problems_.empty())
    fprintf(stderr, "clock: %zu flops on no chain have no rising edge of %s (first: %s); they keep their shift value\n",
            clock_problems_.size(), clock_port.c_str(), clock_problems_[0].c_str());
}

// COLLAPSING
void Engine::collapse() {
  int count = int(sites.size()) * 2;
  std::vector<int> parent(count);
  for (int i = 0; i < count; i++) parent[i] = i;
  std::function<int(int)> find = [&](int i) {
    while (parent[i] != i) i = parent[i] = parent[parent[i]];
    return i;
  };
  auto join = [&](int a, int b) {
    a = find(a);
    b = find(b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
  };
  const auto &cells = design.cells;
  const auto &library = design.library;
  for (size_t c = 0; c < cells.size(); c++) {
    const LibCell &lib = library.cells[cells[c].lib];
    if (lib.kind != Kind::logic) continue;
    int outputs = 0, out = -1;
    for (size_t p = 0; p < lib.pins.size(); p++)
      if (lib.output[p]) {
        outputs++;
        out = int(p);
      }
    if (outputs != 1) continue;
    const Function &function = lib.functions[out];
    int n = int(function.inputs.size());
    for (int slot = 0; slot < n; slot++)
      for (int value = 0; value < 2; value++) {
        bool seen0 = false, seen1 = false;
        for (int assignment = 0; assignment < (1 << n); assignment++) {
          if ((assignment >> slot & 1) != value) continue;
          if (function.table >> assignment & 1) seen1 = true;
          else seen0 = true;
        }
        if (seen0 && seen1) continue;
        int in_site = cell_first_site[c] + function.inputs[slot], out_site = cell_first_site[c] + out;
        join(2 * in_site + value, 2 * out_site + (seen1 ? 1 : 0));
      }
  }
  int port_base = int(sites.size() - design.ports.size());
  for (size_t n = 0; n < design.nets.size(); n++) {
    const Net &net = design.nets[n];
    if (net.sinks.size() + net.output_ports.size() != 1) continue;
    int stem = -1;
    if (net.driver_cell >= 0) stem = cell_first_site[net.driver_cell] + net.driver_pin;
    else if (net.driver_port >= 0) stem = port_base + net.driver_port;
    if (stem < 0) continue;
    int branch = net.sinks.size() ? cell_first_site[net.sinks[0].first] + net.sinks[0].second : port_base + net.output_ports[0];
    join(2 * stem, 2 * branch);
    join(2 * stem + 1, 2 * branch + 1);
  }
  fault_group.resize(count);
  group_size.assign(count, 0);
  std::vector<int> collapsed_index(count, -1);
  for (int i = 0; i < count; i++) {
    fault_group[i] = find(i);
    group_size[fault_group[i]]++;
  }
  representatives.clear();
  for (int i = 0; i < count; i++)
    if (fault_group[i] == i) {
      collapsed_index[i] = int(representatives.size());
      representatives.push_back(i);
    }
  collapsed_of_.resize(count);
  for (int i = 0; i < count; i++) collapsed_of_[i] = collapsed_index[fault_group[i]];
  fault_class.assign(representatives.size(), undetected);
  first_pattern.assign(representatives.size(), -1);
  sat_state.assign(representatives.size(), 0);
  shift_path.assign(representatives.size(), 0);
}

// STRUCTURAL CLASSES
void Engine::structural_classes() {
  const auto &nets = design.nets;
  const auto &cells = design.cells;
  const auto &library = design.library;
  std::vector<uint8_t> useful(nets.size(), 0), cell_useful(cells.size(), 0);
  std::vector<int> work;
  auto terminal = [&](int c) {
    const LibCell &lib = library.cells[cells[c].lib];
    return lib.kind == Kind::memory || (lib.kind == Kind::flop && chain_position[cell_state[c]] >= 0);
  };
  for (size_t n = 0; n < nets.size(); n++) {
    bool reach = !nets[n].output_ports.empty();
    for (auto &sink : nets[n].sinks)
      if (terminal(sink.first)) reach = true;
    if (reach) {
      useful[n] = 1;
      work.push_back(int(n));
    }
  }
  while (!work.empty()) {
    int n = work.back();
    work.pop_back();
    int c = nets[n].driver_cell;
    if (c < 0 || cell_useful[c]) continue;
    cell_useful[c] = 1;
    if (terminal(c)) continue;
    for (int net : cells[c].nets)
      if (net >= 0 && !useful[net]) {
        useful[net] = 1;
        work.push_back(net);
      }
  }
  // nets held by a tie cell, directly or through buffers and inverters
  std::vector<int> tie(nets.size(), -1);
  for (size_t c = 0; c < cells.size(); c++) {
    const LibCell &lib = library.cells[cells[c].lib];
    if (lib.kind != Kind::logic) continue;
    int out = -1;
    for (size_t p = 0; p < lib.pins.size(); p++)
      if (lib.output[p]) out = int(p);
    if (lib.functions[out].inputs.empty() && cells[c].nets[out] >= 0) {
      tie[cells[c].nets[out]] = int(lib.functions[out].table & 1);
      work.push_back(cells[c].nets[out]);
    }
  }
  while (!work.empty()) {
    int n = work.back();
    work.pop_back();
    for (auto &sink : nets[n].sinks) {
      const LibCell &lib = library.cells[cells[sink.first].lib];
      if (lib.kind != Kind::logic) continue;
      int out = -1, outputs = 0;
      for (size_t p = 0; p < lib.pins.size(); p++)
        if (lib.output[p]) {
          out = int(p);
          outputs++;
        }
      if (outputs != 1 || lib.functions[out].inputs.size() != 1) continue;
      int net = cells[sink.first].nets[out];
      if (net < 0 || tie[net] >= 0) continue;
      uint64_t table = lib.functions[out].table & 3;
      if (table != 1 && table != 2) continue;
      tie[net] = table == 2 ? tie[n] : 1 - tie[n];
      work.push_back(net);
    }
  }
  int port_base = int(sites.size() - design.ports.size());
  std::vector<uint8_t> unused_fault(sites.size() * 2, 0), tied_fault(sites.size() * 2, 0);
  for (size_t s = 0; s < sites.size(); s++) {
    const Site &site = sites[s];
    bool use;
    int net;
    if (site.port >= 0) {
      net = design.ports[site.port].net;
      use = design.ports[site.port].output || useful[net];
    } else {
      const LibCell &lib = library.cells[cells[site.cell].lib];
      net = cells[site.cell].nets[site.pin];
      if (lib.output[site.pin]) use = net >= 0 && useful[net];
      else use = terminal(site.cell) || cell_useful[site.cell];
    }
    if (!use) unused_fault[2 * s] = unused_fault[2 * s + 1] = 1;
    if (net >= 0 && tie[net] >= 0) tied_fault[2 * s + tie[net]] = 1;
  }
  (void)port_base;
  std::vector<uint8_t> group_unused(representatives.size(), 0), group_tied(representatives.size(), 0);
  for (size_t u = 0; u < fault_group.size(); u++) {
    if (unused_fault[u]) group_unused[collapsed_of_[u]] = 1;
    if (tied_fault[u]) group_tied[collapsed_of_[u]] = 1;
  }
  for (size_t f = 0; f < representatives.size(); f++) {
    if (group_unused[f]) fault_class[f] = unused;
    else if (group_tied[f]) fault_class[f] = tied;
  }
}

// SHIFT PATH
// A fault on a shift data path or a clock path, or one that flips a value the shift needs (a scan
// enable, a clear, a clock gate's test enable, the select of a scan mux or a clock mux), is left to the
// chain test: the capture model assumes the shift works.
void Engine::classify_shift_path() {
  const auto &cells = design.cells;
  const auto &library = design.library;
  std::vector<uint8_t> control_node(node_count, 0), control_site(sites.size(), 0);
  std::vector<int> work;
  auto mark = [&](int node) {
    if (node >= 0 && !control_node[node]) {
      control_node[node] = 1;
      work.push_back(node);
    }
  };
  for (size_t s = 0; s < state_cell.size(); s++) {
    if (chain_position[s] < 0) continue;
    int c = state_cell[s];
    const LibCell &lib = library.cells[cells[c].lib];
    const Gate &gate = gates[driver[next_node[s]]];
    for (size_t i = 0; i < gate.inputs.size(); i++) {
      int site = gate.sites[i];
      bool control = site < 0 ? gate.inputs[i] != state_node[s] : false;
      if (site >= 0) {
        int pin = sites[site].pin;
        control = pin == lib.clear || pin == lib.scan_enable;
      }
      if (control) {
        if (site >= 0) control_site[site] = 1;
        mark(gate.inputs[i]);
      }
    }
  }
  // side inputs of cells on shift data paths and clock paths
  for (size_t c = 0; c < cells.size(); c++) {
    const LibCell &lib = library.cells[cells[c].lib];
    if (lib.kind == Kind::flop) continue;  // a flop's own control pins are taken above
    bool on_path = false;
    for (size_t p = 0; p < lib.pins.size(); p++)
      if (data_site[cell_first_site[c] + p] || clock_site[cell_first_site[c] + p]) on_path = true;
    if (!on_path) continue;
    for (size_t p = 0; p < lib.pins.size(); p++) {
      int site = cell_first_site[c] + int(p);
      if (lib.output[p] || data_site[site] || clock_site[site]) continue;
      if (lib.kind == Kind::clock_gate && int(p) == lib.gate_enable) continue;
      control_site[site] = 1;
      if (cells[c].nets[p] >= 0) mark(cells[c].nets[p]);
    }
  }
  while (!work.empty()) {
    int node = work.back();
    work.pop_back();
    if (driver[node] < 0) continue;
    const Gate &gate = gates[driver[node]];
    for (size_t i = 0; i < gate.inputs.size(); i++) {
      if (gate.sites[i] >= 0) control_site[gate.sites[i]] = 1;
      mark(gate.inputs[i]);
    }
  }
  for (size_t s = 0; s < sites.size(); s++) {
    if (sites[s].stem >= 0 && control_node[sites[s].stem]) control_site[s] = 1;
  }
  shift_site_fault_.assign(sites.size() * 2, 0);
  for (size_t s = 0; s < sites.size(); s++) {
    const Site &site = sites[s];
    int net = site.port >= 0 ? design.ports[site.port].net : cells[site.cell].nets[site.pin];
    for (int value = 0; value < 2; value++) {
      // the path from the last flop to scan_out is measured at the port in every capture pattern
      bool scan_out_path = data_site[s] && chains[data_position[s] / 65536].cells.size() == size_t(data_position[s] % 65536);
      bool shift = (data_site[s] && !scan_out_path) || clock_site[s];
      if (!shift && control_site[s] && net >= 0) {
        const Value &constant = shift_constant[net];
        if ((constant.one && value == 0) || (constant.zero && value == 1)) shift = true;
      }
      if (shift) {
        shift_site_fault_[2 * s + value] = 1;
        shift_path[collapsed_of_[2 * s + value]] = 1;
      }
    }
  }
}

// SIMULATION
void Engine::load_word(const std::vector<const Pattern *> &word, std::vector<Value> &values) const {
  values.assign(node_count, Value());
  for (int n = 0; n < node_count; n++) {
    switch (source[n]) {
      case Source::zero: values[n].zero = all; break;
      case Source::one: values[n].one = all; break;
      case Source::input: {
        int index = source_index[n];
        int fixed = fixed_input[index];
        if (fixed == 0) values[n].zero = all;
        else if (fixed == 1) values[n].one = all;
        else {
          uint64_t bits = 0;
          for (size_t k = 0; k < word.size(); k++)
            if (word[k]->inputs[index]) bits |= uint64_t(1) << k;
          values[n].one = bits;
          values[n].zero = ~bits;
        }
        break;
      }
      case Source::state: {
        int state = source_index[n];
        int slot = slot_of_state_[state];
        if (slot >= 0) {
          uint64_t bits = 0;
          for (size_t k = 0; k < word.size(); k++)
            if (word[k]->inputs[slot]) bits |= uint64_t(1) << k;
          values[n].one = bits;
          values[n].zero = ~bits;
        } else if (state_constant[state] == 0) {
          values[n].zero = all;
        } else if (state_constant[state] == 1) {
          values[n].one = all;
        }
        break;
      }
      default: break;
    }
  }
  // unused lanes repeat the first pattern, so they never add detections of their own
  if (!word.empty() && word.size() < 64)
    for (int n = 0; n < node_count; n++) {
      uint64_t mask = (uint64_t(1) << word.size()) - 1;
      Value &value = values[n];
      if (source[n] != Source::input && source[n] != Source::state) continue;
      uint64_t first_one = value.one & 1 ? all : 0, first_zero = value.zero & 1 ? all : 0;
      value.one = (value.one & mask) | (first_one & ~mask);
      value.zero = (value.zero & mask) | (first_zero & ~mask);
    }
}

struct Scratch {
  std::vector<Value> faulty;
  std::vector<int> stamp, queued;
  std::vector<std::vector<int>> buckets;
  int current = 0;
};

void Engine::fault_simulate(const std::vector<Value> &good, const std::vector<int> &faults, std::vector<uint64_t> &masks,
                            bool memory_mode) const {
  masks.assign(faults.size(), 0);
  int workers = std::max(1, threads);
  std::vector<Scratch> scratch(workers);
  for (auto &space : scratch) {
    space.faulty.resize(node_count);
    space.stamp.assign(node_count, -1);
    space.queued.assign(gates.size(), -1);
    space.buckets.resize(max_level + 2);
  }
  parallel(workers, int(faults.size()), [&](int thread, int index) {
    Scratch &space = scratch[thread];
    int fault = representatives[faults[index]];
    int site = fault / 2;
    Value forced;
    (fault & 1 ? forced.one : forced.zero) = all;
    int id = ++space.current;
    uint64_t detect = 0;
    int low = max_level + 1, high = 0;
    auto value = [&](int node) -> const Value & { return space.stamp[node] == id ? space.faulty[node] : good[node]; };
    auto schedule = [&](int node) {
      for (int reader : readers[node])
        if (space.queued[reader] != id) {
          space.queued[reader] = id;
          int lvl = level[reader];
          space.buckets[lvl].push_back(reader);
          low = std::min(low, lvl);
          high = std::max(high, lvl);
        }
    };
    auto settle = [&](int node, const Value &result) {
      const Value &before = good[node];
      if (result.one == before.one && result.zero == before.zero) return;
      space.faulty[node] = result;
      space.stamp[node] = id;
      if (observed[node] == 1 || (memory_mode && observed[node] == 2))
        detect |= (before.one & result.zero) | (before.zero & result.one);
      schedule(node);
    };
    Value inputs[8];
    auto run = [&](int g) {
      const Gate &gate = gates[g];
      for (size_t i = 0; i < gate.inputs.size(); i++) inputs[i] = gate.sites[i] == site ? forced : value(gate.inputs[i]);
      settle(gate.output, evaluate(gate, inputs));
    };
    const Site &record = sites[site];
    if (record.stem >= 0) settle(record.stem, forced);
    for (auto &branch : record.branches) run(branch.first);
    for (int lvl = low; lvl <= high; lvl++) {
      auto &bucket = space.buckets[lvl];
      for (size_t i = 0; i < bucket.size(); i++) {
        int g = bucket[i];
        if (record.stem >= 0 && gates[g].output == record.stem) continue;
        run(g);
      }
      bucket.clear();
    }
    masks[index] = detect;
  });
}

// faults the capture model still works on
std::vector<int> Engine::unresolved(int mode) const {
  std::vector<int> list;
  for (size_t f = 0; f < representatives.size(); f++) {
    if (shift_path[f]) continue;
    if (mode == 0 && fault_class[f] == undetected && sat_state[f] == 0) list.push_back(int(f));
    if (mode == 1 && fault_class[f] == redundant) list.push_back(int(f));
    if (mode == 2 && fault_class[f] == redundant) list.push_back(int(f));
  }
  return list;
}

Pattern Engine::random_pattern(uint64_t &state) const {
  Pattern pattern;
  pattern.inputs.resize(slot_count);
  for (int i = 0; i < slot_count; i += 64) {
    uint64_t bits = mix(state);
    for (int k = 0; k < 64 && i + k < slot_count; k++) pattern.inputs[i + k] = bits >> k & 1;
  }
  for (size_t i = 0; i < input_ports.size(); i++)
    if (fixed_input[i] >= 0) pattern.inputs[i] = uint8_t(fixed_input[i]);
  return pattern;
}

void Engine::run_random(int max_words, double stop_fraction) {
  std::vector<int> targets;
  for (size_t f = 0; f < representatives.size(); f++)
    if (!shift_path[f] && fault_class[f] == undetected) targets.push_back(int(f));
  uint64_t state = seed;
  std::vector<Value> good;
  std::vector<uint64_t> masks;
  int kept = 0;
  for (int word = 0; word < max_words && !targets.empty(); word++) {
    std::vector<Pattern> batch(64);
    for (auto &pattern : batch) {
      pattern = random_pattern(state);
      pattern.random = true;
    }
    std::vector<const Pattern *> pointers;
    for (auto &pattern : batch) pointers.push_back(&pattern);
    load_word(pointers, good);
    simulate(good);
    fault_simulate(good, targets, masks, false);
    // keep only the patterns that detect a fault first
    std::vector<int> first(64, 0);
    std::vector<int> remaining;
    int found = 0;
    for (size_t i = 0; i < targets.size(); i++) {
      if (masks[i]) {
        first[__builtin_ctzll(masks[i])]++;
        found++;
      }
    }
    std::vector<int> renumber(64, -1);
    for (int k = 0; k < 64; k++)
      if (first[k]) {
        renumber[k] = int(patterns.size());
        patterns.push_back(batch[k]);
        kept++;
      }
    for (size_t i = 0; i < targets.size(); i++) {
      if (masks[i]) {
        fault_class[targets[i]] = detected;
        first_pattern[targets[i]] = renumber[__builtin_ctzll(masks[i])];
      } else {
        remaining.push_back(targets[i]);
      }
    }
    fprintf(stderr, "random word %d: %d detected, %zu left, %d patterns kept\n", word, found, remaining.size(), kept);
    double fraction = targets.empty() ? 0 : double(found) / double(targets.size());
    targets.swap(remaining);
    if (word >= 4 && fraction < stop_fraction) break;
  }
  random_patterns = int(patterns.size());
}

// simulate patterns [first, first+count) against every capture fault; record detections
int Engine::fault_simulate_patterns(int first, int count, bool record) {
  std::vector<int> targets;
  for (size_t f = 0; f < representatives.size(); f++)
    if (!shift_path[f] && (fault_class[f] == undetected || fault_class[f] == undecided)) targets.push_back(int(f));
  int found = 0;
  std::vector<Value> good;
  std::vector<uint64_t> masks;
  for (int start = first; start < first + count && !targets.empty(); start += 64) {
    std::vector<const Pattern *> pointers;
    for (int k = start; k < std::min(first + count, start + 64); k++) pointers.push_back(&patterns[k]);
    load_word(pointers, good);
    simulate(good);
    fault_simulate(good, targets, masks, false);
    std::vector<int> remaining;
    for (size_t i = 0; i < targets.size(); i++) {
      uint64_t mask = masks[i] & (pointers.size() == 64 ? all : ((uint64_t(1) << pointers.size()) - 1));
      if (mask) {
        if (record) {
          fault_class[targets[i]] = detected;
          first_pattern[targets[i]] = start + __builtin_ctzll(mask);
        }
        found++;
      } else {
        remaining.push_back(targets[i]);
      }
    }
    targets.swap(remaining);
  }
  return found;
}

// COMPACTION
// Patterns are simulated in reverse order against every fault they detect; a pattern that is the first
// detection of none is dropped. A forward pass then numbers the first detection of each fault.
void Engine::compact() {
  std::vector<int> targets;
  for (size_t f = 0; f < representatives.size(); f++)
    if (fault_class[f] == detected && first_pattern[f] >= 0) targets.push_back(int(f));
  int total = int(patterns.size());
  std::vector<uint8_t> keep(total, 0);
  std::vector<Value> good;
  std::vector<uint64_t> masks;
  for (int end = total; end > 0 && !targets.empty(); end -= 64) {
    int start = std::max(0, end - 64);
    std::vector<const Pattern *> pointers;
    for (int k = end - 1; k >= start; k--) pointers.push_back(&patterns[k]);
    load_word(pointers, good);
    simulate(good);
    fault_simulate(good, targets, masks, false);
    std::vector<int> remaining;
    uint64_t lanes = pointers.size() == 64 ? all : ((uint64_t(1) << pointers.size()) - 1);
    for (size_t i = 0; i < targets.size(); i++) {
      uint64_t mask = masks[i] & lanes;
      if (mask) keep[end - 1 - __builtin_ctzll(mask)] = 1;
      else remaining.push_back(targets[i]);
    }
    targets.swap(remaining);
  }
  if (!targets.empty()) fail(std::to_string(targets.size()) + " detected faults are detected by no pattern in reverse simulation");
  std::vector<Pattern> kept;
  for (int k = 0; k < total; k++)
    if (keep[k]) kept.push_back(std::move(patterns[k]));
  patterns.swap(kept);
  std::vector<int> check;
  for (size_t f = 0; f < representatives.size(); f++)
    if (fault_class[f] == detected && first_pattern[f] >= 0) {
      fault_class[f] = undetected;
      first_pattern[f] = -1;
      check.push_back(int(f));
    }
  fault_simulate_patterns(0, int(patterns.size()), true);
  int lost = 0;
  for (int f : check)
    if (fault_class[f] != detected) lost++;
  if (lost) fail(std::to_string(lost) + " faults lost in compaction");
  fprintf(stderr, "compaction: %d patterns kept of %d\n", int(patterns.size()), total);
}

}  // namespace atpg
