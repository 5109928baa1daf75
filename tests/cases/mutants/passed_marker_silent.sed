s/^      m_marker\[j\] = m_retire\[j\] & (m_entry\[j\]\[22:16\] == 7'd0);/      m_marker[j] = m_retire[j] \& (m_entry[j][22:16] == 7'd0) \& ~m_pass[j];/
