package bpa_isqrt_pkg;

  // two root bits per stage, and the first stage takes a third one when the
  // root width is odd, so the latency is half the root width rounded down
  function automatic int isqrt_latency(int in_w);
    int root_w;
    root_w = (in_w + 1) / 2;
    return (root_w < 2) ? 1 : root_w / 2;
  endfunction

endpackage
