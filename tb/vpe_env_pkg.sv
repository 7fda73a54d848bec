// =============================================================================
// vpe_env_pkg.sv : router, control core and barrier controller models
// =============================================================================

package vpe_env_pkg;

  import vpe_tb_util_pkg::*;
  import vpe_ref_pkg::*;

  typedef struct {
    logic [2:0]   kind;
    logic [31:0]  address;
    logic [127:0] data;
    int           due;
    int           node;
  } flit_t;

  // ==========================================================================
  // router: remote memory of other nodes, and requests into the tile
  // ==========================================================================

  class router;
    random_source random;
    logic [127:0] memory[logic [31:0]];
    int           latency[int];
    int           default_latency;
    int           last_due[int];

    // flits waiting for the tile's input
    flit_t        responses[$];
    flit_t        requests[$];
    bit           prefer_response;
    bit           hold_offer;
    int           switch_percent;
    bit           offered;
    bit           offered_response;
    int           offered_position;

    // readiness toward the tile's output
    int           request_ready_percent;
    int           response_ready_percent;
    bit           request_stuck;
    bit           response_stuck;
    bit           hold_replies;

    // counts
    int           replies_sent;
    int           writes_received;
    int           reads_received;
    int           fences_received;
    int           reply_cycles[$];

    function new(random_source random);
      this.random                 = random;
      this.default_latency        = 6;
      this.prefer_response        = 1'b1;
      this.hold_offer             = 1'b0;
      this.switch_percent         = 0;
      this.offered                = 1'b0;
      this.offered_response       = 1'b0;
      this.offered_position       = 0;
      this.request_ready_percent  = 100;
      this.response_ready_percent = 100;
      this.request_stuck          = 1'b0;
      this.response_stuck         = 1'b0;
      this.hold_replies           = 1'b0;
      this.replies_sent           = 0;
      this.writes_received        = 0;
      this.reads_received         = 0;
      this.fences_received        = 0;
    endfunction

    function logic [127:0] read_memory(logic [31:0] address);
      logic [31:0] key;
      key = {address[31:4], 4'd0};
      if (memory.exists(key)) begin
        return memory[key];
      end
      return hash_word({32'h0, key});
    endfunction

    function int node_latency(int node);
      return latency.exists(node) ? latency[node] : default_latency;
    endfunction

    function void schedule(logic [2:0] kind, logic [31:0] address, logic [127:0] data, int node, int now);
      flit_t flit;
      int    due;
      due = now + node_latency(node);
      if (last_due.exists(node) && (last_due[node] > due)) begin
        due = last_due[node];
      end
      last_due[node] = due;
      flit.kind    = kind;
      flit.address = address;
      flit.data    = data;
      flit.due     = due;
      flit.node    = node;
      responses.push_back(flit);
    endfunction

    // a flit the tile sent and the router took
    function void from_tile(logic [2:0] kind, logic [31:0] address, logic [127:0] data, int now);
      int node;
      node = int'(address[31:20]);
      case (kind)
        K_READ: begin
          reads_received++;
          schedule(K_REPLY, data[31:0], read_memory(address), node, now);
        end
        K_WRITE: begin
          writes_received++;
          memory[{address[31:4], 4'd0}] = data;
        end
        K_FENCE: begin
          fences_received++;
          schedule(K_FENCE_ACK, data[31:0], '0, node, now);
        end
        default: ;
      endcase
    endfunction

    // requests the bench sends to the tile
    function void request(logic [2:0] kind, logic [31:0] address, logic [127:0] data, int due = 0);
      flit_t flit;
      flit.kind    = kind;
      flit.address = address;
      flit.data    = data;
      flit.due     = due;
      flit.node    = -1;
      requests.push_back(flit);
    endfunction

    // a forged response, offered ahead of the scheduled ones
    function void response(logic [2:0] kind, logic [31:0] address, logic [127:0] data);
      flit_t flit;
      flit.kind    = kind;
      flit.address = address;
      flit.data    = data;
      flit.due     = 0;
      flit.node    = -1;
      responses.push_front(flit);
    endfunction

    // ========================================================================
    // input side of the tile: what to offer this cycle
    // ========================================================================

    function void offer(int now, output bit valid, output flit_t flit);
      bit request_ready;
      int response_position;
      bit use_response;

      request_ready     = (requests.size() != 0) && (requests[0].due <= now);
      response_position = -1;
      if (!hold_replies) begin
        foreach (responses[i]) begin
          if (responses[i].due <= now) begin
            response_position = i;
            break;
          end
        end
      end
      valid = 1'b0;
      flit  = '{default: 0};
      if (!request_ready && (response_position < 0)) begin
        offered = 1'b0;
        return;
      end
      if (hold_offer && offered) begin
        use_response = offered_response;
        if (use_response && (response_position < 0)) begin
          use_response = 1'b0;
        end
        if (!use_response && !request_ready) begin
          use_response = 1'b1;
        end
      end else if (request_ready && (response_position >= 0)) begin
        use_response = prefer_response;
      end else begin
        use_response = (response_position >= 0);
      end
      if (random.chance(switch_percent)) begin
        prefer_response = !prefer_response;
      end
      valid            = 1'b1;
      offered          = 1'b1;
      offered_response = use_response;
      offered_position = use_response ? response_position : 0;
      flit             = use_response ? responses[response_position] : requests[0];
    endfunction

    // the offered flit was taken, or not
    function void offer_result(bit taken);
      if (!offered) begin
        return;
      end
      if (taken) begin
        if (offered_response) begin
          responses.delete(offered_position);
        end else begin
          void'(requests.pop_front());
        end
        offered = 1'b0;
      end else begin
        prefer_response = !offered_response;
      end
    endfunction

    // ========================================================================
    // output side of the tile: readiness this cycle
    // ========================================================================

    function void readiness(output bit request_ready, output bit response_ready);
      request_ready  = !request_stuck && random.chance(request_ready_percent);
      response_ready = !response_stuck && random.chance(response_ready_percent);
    endfunction

    function bit idle();
      return (responses.size() == 0) && (requests.size() == 0);
    endfunction
  endclass

  // ==========================================================================
  // control core: the issue link
  // ==========================================================================

  class control_core;
    random_source random;
    logic [63:0]  bundles[$];
    int           gap_percent;
    int           offered_count;
    int           accepted_count;
    int           last_accept;

    function new(random_source random);
      this.random         = random;
      this.gap_percent    = 0;
      this.offered_count  = 0;
      this.accepted_count = 0;
      this.last_accept    = 0;
    endfunction

    function void push(logic [63:0] bits);
      bundles.push_back(bits);
    endfunction

    function void offer(output bit valid, output logic [63:0] bits);
      valid = (bundles.size() != 0) && !random.chance(gap_percent);
      bits  = valid ? bundles[0] : random.next();
    endfunction

    function logic [63:0] taken(int now);
      accepted_count++;
      last_accept = now;
      return bundles.pop_front();
    endfunction
  endclass

  // ==========================================================================
  // barrier controller
  // ==========================================================================

  class barrier_controller;
    random_source random;
    bit           automatic_release;
    int           delay_low;
    int           delay_high;
    bit           seen_low;
    int           release_due;
    int           manual[$];
    int           arrivals;
    int           releases;
    int           last_rise;
    int           last_release;

    function new(random_source random);
      this.random            = random;
      this.automatic_release = 1'b1;
      this.delay_low         = 1;
      this.delay_high        = 4;
      this.seen_low          = 1'b0;
      this.release_due       = -1;
      this.arrivals          = 0;
      this.releases          = 0;
      this.last_rise         = -1;
      this.last_release      = -10;
    endfunction

    // returns the release pulse for this cycle
    function bit cycle(int now, bit arrive);
      bit pulse;
      pulse = 1'b0;
      if (!arrive) begin
        seen_low = 1'b1;
      end else if (seen_low) begin
        seen_low  = 1'b0;
        arrivals++;
        last_rise = now;
        if (automatic_release) begin
          release_due = now + random.range(delay_low, delay_high) - 1;
        end
      end
      if ((release_due >= 0) && (now >= release_due) && arrive) begin
        pulse       = 1'b1;
        release_due = -1;
      end
      if ((manual.size() != 0) && (manual[0] <= now)) begin
        void'(manual.pop_front());
        pulse = 1'b1;
      end
      if (pulse) begin
        releases++;
        last_release = now;
      end
      return pulse;
    endfunction
  endclass

endpackage
