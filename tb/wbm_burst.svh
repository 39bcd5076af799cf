// Burst of an exchange, as announced by XFER_RDY

class wbm_burst;

  wbm_exchange x;
  int start;
  int len;
  int pages;
  int page[8];
  int landed;
  bit complete;

  function new(wbm_exchange owner, int offset, int length, int page_count);
    x = owner;
    start = offset;
    len = length;
    pages = page_count;
    landed = 0;
    complete = 0;
    for (int k = 0; k < 8; k++)
      page[k] = -1;
  endfunction

endclass
