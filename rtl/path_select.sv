// Path selector for new pieces and reissues.
// Each path keeps its credit count and its number of outstanding sub-commands in flops here,
// so that the pick and the update of both close in one cycle. The winner is the eligible
// path with the fewest outstanding, lowest ID on a tie, found from a pairwise compare of
// all counts rather than a min tree. Taking a path spends one credit and raises its count.
module path_select
  import iosm_pkg::*;
#(
  parameter int PATHS = 8,
  parameter int PATH_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  output logic                 clock_request,

  input  logic [PATHS-1:0]     cfg_path_enable,
  input  logic [5*PATHS-1:0]   cfg_mdts_shift,
  input  logic [PATHS-1:0]     path_up,
  input  logic [PATHS-1:0]     sub_credit,

  input  logic                 retire_valid,
  input  logic [PATH_BITS-1:0] retire_path,

  input  logic                 select_request,
  input  logic                 select_go,
  input  logic [4:0]           select_class,
  output logic                 select_found,
  output logic                 select_usable,
  output logic [PATH_BITS-1:0] select_path
);

  // up to every tag outstanding on one path
  localparam int COUNT_BITS = TAG_BITS + 1;

  // Packed: as unpacked arrays, synthesis merged the words into memories
  // whose registers the RTL match could not pair.
  logic [PATHS-1:0][7:0]            credit;
  logic [PATHS-1:0]      has_credit;
  logic [PATHS-1:0][COUNT_BITS-1:0] outstanding;

  logic [PATHS-1:0] usable;
  logic [PATHS-1:0] fits;
  logic [PATHS-1:0] eligible;
  logic [PATHS-1:0] winner;
  logic [PATHS-1:0] take;
  logic [PATHS-1:0] retired;

  // eligibility
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic [4:0] mdts;
      mdts = cfg_mdts_shift[5*p +: 5];
      if (mdts < 5'd12) begin
        mdts = 5'd12;
      end
      if (mdts > 5'd20) begin
        mdts = 5'd20;
      end
      usable[p] = cfg_path_enable[p] & path_up[p];
      fits[p] = mdts >= select_class;
    end
  end

  assign eligible = usable & fits & has_credit;
  assign select_found = |eligible;
  assign select_usable = |(usable & fits);

  // pairwise pick
  // Path i loses to a lower eligible path j with a count no larger, and to a higher
  // eligible path j with a strictly smaller count. One compare per pair serves both.
  always_comb begin
    logic not_above [PATHS][PATHS];
    for (int i = 0; i < PATHS; i++) begin
      for (int j = 0; j < PATHS; j++) begin
        not_above[i][j] = 1'b0;
      end
    end
    for (int i = 0; i < PATHS; i++) begin
      for (int j = i + 1; j < PATHS; j++) begin
        not_above[i][j] = outstanding[i] <= outstanding[j];
      end
    end
    for (int i = 0; i < PATHS; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < i; j++) begin
        beaten = beaten | (eligible[j] & not_above[j][i]);
      end
      for (int j = i + 1; j < PATHS; j++) begin
        beaten = beaten | (eligible[j] & ~not_above[i][j]);
      end
      winner[i] = eligible[i] & ~beaten;
    end
  end

  always_comb begin
    select_path = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (winner[p]) begin
        select_path = select_path | PATH_BITS'(p);
      end
    end
  end

  assign take = winner & {PATHS{select_go}};

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      retired[p] = retire_valid & (retire_path == PATH_BITS'(p));
    end
  end

  // credit and outstanding updates
  // The counts step by one, written as bit flips under a prefix of ones or zeros. Plain
  // adders here get shared by synthesis into one adder fed by take, which puts a carry
  // chain after the pick.
  logic [7:0]            credit_up [PATHS];
  logic [7:0]            credit_down [PATHS];
  logic [COUNT_BITS-1:0] outstanding_up [PATHS];
  logic [COUNT_BITS-1:0] outstanding_down [PATHS];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic [7:0]            count;
      logic [COUNT_BITS-1:0] pending;
      count = credit[p];
      pending = outstanding[p];
      for (int i = 0; i < 8; i++) begin
        credit_up[p][i] = count[i] ^ (&(count | ~(8'hff >> (8 - i))));
        credit_down[p][i] = count[i] ^ ~(|(count & (8'hff >> (8 - i))));
      end
      for (int i = 0; i < COUNT_BITS; i++) begin
        outstanding_up[p][i] = pending[i] ^ (&(pending | ~(COUNT_BITS'('1) >> (COUNT_BITS - i))));
        outstanding_down[p][i] = pending[i] ^ ~(|(pending & (COUNT_BITS'('1) >> (COUNT_BITS - i))));
      end
    end
  end

  // has_credit mirrors credit != 0 in its own flop to keep the compare out of the pick.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (rst) begin
        credit[p] <= 8'd0;
        has_credit[p] <= 1'b0;
      end else if (take[p] & ~sub_credit[p]) begin
        credit[p] <= credit_down[p];
        has_credit[p] <= credit[p] != 8'd1;
      end else if (sub_credit[p] & ~take[p]) begin
        if (credit[p] != 8'd255) begin
          credit[p] <= credit_up[p];
        end
        has_credit[p] <= 1'b1;
      end

      if (rst) begin
        outstanding[p] <= '0;
      end else if (take[p] & ~retired[p]) begin
        outstanding[p] <= outstanding_up[p];
      end else if (retired[p] & ~take[p]) begin
        outstanding[p] <= outstanding_down[p];
      end
    end
  end

  assign clock_request = rst | select_request | retire_valid | (|sub_credit);

endmodule
